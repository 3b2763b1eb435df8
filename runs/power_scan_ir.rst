Workload power, scan shift and IR-drop sum
==========================================

These are the first runs of the project's own scripts for three targets
that sign-off does not measure. They ran on the partition's routed layout
and, since the top was not routed yet, on the top's placed layout
(``TOP_STAGE=placed``). The top's figures below are therefore estimates:
its parasitics come from the placement and it has no clock tree.

=================================  ==========================================  ================
input                              file                                        sha256 (start)
=================================  ==========================================  ================
partition netlist                  ``build/ifu_bank/.../6_final.v``            fc5bb9b511f6cf84
partition layout                   ``build/ifu_bank/.../6_final.def``          0d88ba21a470d726
partition parasitics               ``build/ifu_bank/.../6_final.spef``         c99b622cb07c8b8f
top layout, placed                 ``build/ifu_top/ifu_top_placed.def``        cdb9e4c9386987c0
=================================  ==========================================  ================

Workload power
--------------

You run it with ``make power-workloads``. The testbench runs on the
netlists in the simulator, once per workload to its verdict and once more
to the end of the power window, with the activity of every net counted
from the window's start. The partition is simulated from its routed
netlist in all eight places. OpenROAD then takes the activity with the
layout's parasitics and reports the power of each partition instance and
of the top's own cells, at the typical corner and at the slow corner of the
specification's targets. Macros are left out. Command and result::

   TOP_STAGE=placed IDLE_LIMIT_PCT=15 PARTIAL_LIMIT_PCT=45 \
     scripts/power_workloads.sh build/h_power/power_run      # 769 s, exit 0

.. code-block:: text

   power workloads: workload passes, window 2935 to 7383 ns
   power workloads: idle passes, window 1671 to 8343 ns
   power workloads: partial passes, window 892 to 9788 ns
   power: workload u_bank0   2.082 mW in cells (sequential 0.582, combinational 0.771, clock 0.729), macros 32.543 mW, activity on 100.0% of 21787 pins, 0 nets not in the layout
   power: workload top      25.529 mW in cells (sequential 8.686, combinational 11.848, clock 4.996), macros 0.000 mW, activity on 100.0% of 147916 pins, 0 nets not in the layout

Standard-cell power in mW, with idle and partial load as shares of full
load:

========  ==========  ======  =====  =======  =====  =======
corner    level       full    idle   partial  idle   partial
========  ==========  ======  =====  =======  =====  =======
typical   partitions  14.690  0.111  4.024    0.8%   27.4%
typical   top         25.529  0.258  9.410    1.0%   36.9%
typical   block       40.220  0.369  13.434   0.9%   33.4%
slow      partitions  11.841  0.249  3.367    2.1%   28.4%
slow      top         20.453  0.279  7.382    1.4%   36.1%
slow      block       32.294  0.528  10.749   1.6%   33.3%
========  ==========  ======  =====  =======  =====  =======

Both targets are met with margin at both corners (limits 15% and 45%). At
full load the eight partitions draw 1.58 to 2.09 mW each at typical. In
the partial run banks 2 and 3 draw
1.97 mW each and the six idle ones 0.014 mW, since their partition gates
stay shut. Bank 0 alone, over the whole workload run rather than its
window, is 1.61 mW in sign-off's own power check, against 2.08 mW here.

The idle figure is low because the top's clock has no tree yet: the net
from ``clk`` to the gates is one ideal net here, and the tree's trunk,
which runs in every cycle, will add to idle power. The figures must be
taken again on the routed top. The activity comes from a run without cell
delays, so glitch power is not counted. On the netlists the idle window
starts 5 ns later than on the RTL (1,671 ns), so the window is read from
each netlist run.

A run with limits below these figures fails as it should::

   TOP_STAGE=placed IDLE_LIMIT_PCT=0.5 PARTIAL_LIMIT_PCT=20 \
     scripts/power_workloads.sh build/h_power/power_tight     # exit 1
   power workloads: FAIL, idle above 0.5% or partial load above 20% of full load

A partition netlist with the test pin of 213 of its 214 clock gates tied
high (``POWER_BANK_NETLIST``) stops at the first workload, since the
inferred gates then load their registers in every cycle:
``workload does not pass on the netlists`` (watchdog after 20,000 cycles),
exit 1.

Scan shift
----------

You run it with ``make scan-shift``. OpenROAD traces each chain in the
flattened netlist from ``tst_scan_in[k]`` to ``tst_scan_out[k]`` through
scan flops, lockup latches, buffers and inverters, and checks that every
scan flop lies on exactly one chain. The simulator then shifts a
pseudo-random pattern 256 bits longer than the longest chain through all
chains at once, in shift mode (``tst_mode`` and ``tst_scan_en`` at 1, test
clock at 100 MHz; the partition's ``clk`` carries the test clock), and
checks every bit at each scan output after the chain's length, inverted
once per inverting stage.

=========  ======  =====================  =================  =====================
level      chains  flops per chain        inverting chains   result
=========  ======  =====================  =================  =====================
partition  4       298, 298, 298, 299     3                  pass, 1,193 of 1,193
top        16      1,201 to 1,203         0, 1, 3, 5, ... 15 pass, 19,239 of 19,239
=========  ======  =====================  =================  =====================

The partition's chains hold 49 to 59 lockup latches each, and chain 2 has
four inverters from repair on the way, which cancel. Each top chain holds
two partition chains and 605 or 606 of the top's flops. The partition ran
in under a second and the top in 7 s::

   scripts/scan_shift.sh bank build/h_power/scan_bank                   # exit 0
   TOP_STAGE=placed scripts/scan_shift.sh top build/h_power/scan_top    # exit 0

The first trace of the re-placed top failed on chains 12 to 15, where
timing repair had put nine buffers in a row on the scan output path of
banks 6 and 7. The trace then looked through at most 8 buffers, and now
through 100. With one scan flop's ``SE`` tied low in a copy of the
partition netlist, the trace passes and the shift fails on that chain::

   scan shift: chain 2 FAILS, 241 of 258 bits wrong, first after edge 297 (output x)
   scan shift: FAIL, the shift simulation (see .../scan_bank_bad/shift.log)

Capture is not simulated, and shift runs without cell delays, so the hold
margin that the lockup latches give is left to timing in ``shift`` mode.

IR-drop sum
-----------

You run it with ``make ir-sum`` after sign-off of both levels. It reads
``ir_drop_pct`` from each level's ``report.json``, checks that the report
judged the DEF now in the build, and holds the sum to 2.4% (3% at 1.25
times full load).

===========  ==========  ===================================================
level        drop        source
===========  ==========  ===================================================
partition    0.730%      ``signoff run signoff/ifu_bank.toml --only power,ir``
                         (139 s), within its share of 0.8%
top          none        not routed, so no report
sum          not formed  ``ir sum: FAIL, 1 of 2 levels have no drop to add``
===========  ==========  ===================================================

With a copy of the partition's report raised to 1.75% as the second level,
the script gives ``ir sum: FAIL, 2.480% over 2.4% at full load`` and exit 1.

Open
----

- Power, scan shift and the IR sum must be run again on the routed top.
  Until then the IR sum fails for want of the top's report.
- The SRAMs' power is left out of these figures by the target's terms, and
  the kit's macro views are typical only.

Rerun on the routed top
-----------------------

Both scripts were run again once the top was routed (commit 792505f, top
layout from ``make top-final``), with ``make scan-shift`` and
``make power-workloads`` (846 s).

========  ==========  ======  =====  =======  =====  =======
corner    level       full    idle   partial  idle   partial
========  ==========  ======  =====  =======  =====  =======
typical   partitions  14.690  0.111  4.025    0.8%   27.4%
typical   top         25.673  0.593  11.071   2.3%   43.1%
typical   block       40.363  0.704  15.096   1.7%   37.4%
slow      partitions  11.841  0.249  3.368    2.1%   28.4%
slow      top         20.671  0.643  9.026    3.1%   43.7%
slow      block       32.511  0.892  12.393   2.7%   38.1%
========  ==========  ======  =====  =======  =====  =======

With its clock tree in, the top's own idle share rose from 1.0% to 2.3%
and its partial share from 36.9% to 43.1% at typical; the block stays at
1.7% and 37.4%, inside 15% and 45%. The top's partial-load figure alone
leaves less than 2 points of margin. All 16 chains of the routed top flush
their pattern.
