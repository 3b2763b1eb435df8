Verification
============

The testbench ``ifu_tb`` checks ``ifu_top`` at its ports against a reference
model written from the interface specification alone. The model keeps an
image of the cache, is fed from the ports in their order of acceptance, and
gives the windows that decode must see for each accepted block. Rows that
have not been filled since the start of a run, a memory test or a reset in
mid-traffic are unknown to it, and a window that reads one fails the run. The
bench is described in ``tb/README.rst``, and the ordering models in
``model/README.rst``.

Testbench runs
--------------

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``. You run all twelve with
``make bench``, which is the function sign-off of the top.

=====================  =====================================================================
run                    what it covers
=====================  =====================================================================
``+test=workload``     64-byte blocks at odd and even offsets at full rate, with fills,
                       at 1,000 windows per 1,000 cycles
``+test=latency``      first fetch after reset, lone chunks to idle banks, blocks of 1 to 5
                       chunks at every offset, each with exactly 12 cycles to its first
                       window
``+test=random``       bank collisions, fills to the rows being read, decode stalls of 1, 2
                       and 10 cycles followed by 500 windows in 500 cycles
``+test=offsets``      every chunk offset with lengths 1 to 128, every byte offset
``+test=fill_order``   reads one edge before, at and after a fill, blocks held behind beats,
                       fills at all 24 positions of a bank's request queue over 40 wraps
``+test=reset``        resets from power-up, idle, in mid-traffic and with queued requests,
                       and the edges at which the macro clocks stop after a quiet reset,
                       then resets in both control clock phases with windows owed and AXI
                       transfers waiting, in which every output held by the reset must be
                       at its reset value from the first reset cycle and no transfer may
                       complete
``+test=axi``          every register, SLVERR, strobes, held responses, exact counters
``+test=bist``         memory tests from both sources in mid-traffic, beats during a test, a
                       reset in mid-test, exact macro accesses and clock edges of a test
``+test=bist_fault``   stuck-at faults in four macro kinds, fail bits of exactly that macro
``+test=parity``       data and tag parity errors, ``ERRORS`` and ``ERR_INFO``
``+test=idle``         6,000 cycles with no macro enabled or clocked, exact clock edges of a
                       lone beat and a lone chunk at every bank
``+test=partial``      one block every two cycles on banks 2 and 3, at 500 windows per
                       1,000 cycles
=====================  =====================================================================

Every run also checks the reset values, the link reset and its 8 initial
credits, the decode and AXI handshakes, the quiet ports during a memory test,
and, at every quiet point, that each macro was enabled exactly as often as the
traffic needs. The chunks accepted for one bank and not yet read must never
number more than the bank's 24 request credits and the block in the input
register. No run comes near that bound, because a bank reads in every cycle
without a fill and each fill to a bank also holds back one of its requests,
so the request queue is never full and the credits never run out
(``tb/README.rst`` lists this under its limits).

=================================  ========================================  ======================================
figure                             result                                    run
=================================  ========================================  ======================================
twelve runs on the RTL             all pass                                  release 1.4 run of ``make signoff``,
                                                                             group bench, ``build/signoff/ifu_top``
window rate, ``workload``          1,000                                     same (at least 1,000)
first window latency               12 cycles                                 same (target at most 16)
window rate, ``partial``           500                                       same
most chunks outstanding in a bank  5                                         printed by each run (bound 25)
=================================  ========================================  ======================================

A bank's request queue itself never holds more than about one request in
these runs. A bank reads in every cycle without a fill, and the splitter
sends it at most one request a cycle, so the outstanding chunks above sit
mostly in the splitter, the column registers and the read pipeline. The
depth of 24 is the sizing step's choice (specification, section Request
queue depth), not a throughput need.

Bank partition bench
--------------------

``bank_tb`` (``tests/bank/``) checks one ``ifu_bank`` at its own ports, with
the top's credits and a reference image of the 256 rows, and is described in
``tb/README.rst``. At these ports requests pile up behind fills, so the bench
fills the request queue, holds it full, wraps it at every write position and
resets it full, which no ``ifu_tb`` run can reach. The function sign-off of
the partition runs it with seeds 1 and 2 as an extra bench. It leaves out
the memory test and scan, which the ``ifu_tb`` runs cover, and what the
partition does with a 25th request, which the interface specification does
not bound.

Ordering models
---------------

Two Murphi models check that a read returns every beat accepted at an earlier
edge than its block and none accepted at the same edge or later. The message
model takes each step of the block as one atomic rule, and the pipeline model
takes one clock edge as one rule with every register of the path. You run
both with ``make model``.

==========  ==========  ===========  =====  ==========
model       states      rules fired  time   result
==========  ==========  ===========  =====  ==========
order       46,356,828  179,841,544  159 s  no error
pipeline     6,802,112   48,266,924   86 s  no error
==========  ==========  ===========  =====  ==========

Each data check was seen to fail on a copy of a model with one rule broken.
The models use two banks of one row, a bank fill queue of one entry instead of
two, and no memory test, reset or link reset.

Assertions in the RTL
---------------------

The RTL holds 51 named assertions in twelve files, and several stand once for
each bank. They check credits and counts against their limits, the order rule
between blocks and beats (``no_dispatch_behind_fill``,
``no_forward_behind_block``), slot reads of written slots only, that no bank
drives the return bus without a read (``bus_without_read``), that every macro
enable has an access, the one-cycle strobes of control and status, and the
settle and unsettle cycles around a memory test (``start_after_settle``,
``select_falls_after_done``). Each is armed once reset has been high for four
cycles in a row, because a netlist starts from random states, where a
one-cycle reset pulse had armed them too early. They run in every bench and
gate-level run.

Four-state and gate-level runs
------------------------------

The simulator runs in four states, where Verilator runs in two. The
four-state check (``tools/xcheck.sh``) runs ``+test=xcheck``, which fails on
any unknown control output or on unknown data under a valid once reset has
acted. It passes in 253 cycles with 40 blocks checked (``build/xcheck``). On a
copy of the sources without the reset of the fill unit's credit count it
failed from cycle 25.

Sign-off's gate-level group runs the twelve bench runs with the partition's
synthesized or routed netlist in place of its RTL, each from four start states
(three random seeds and all ones).

=============================  ===================  ===================================================
run                            result               note
=============================  ===================  ===================================================
``build/signoff/ifu_bank``     24 of 24             final run, synthesized and final netlists
``build/signoff/ifu_top``      24 of 24             final run, synthesized and final netlists
=============================  ===================  ===================================================

Earlier depth-16 runs first stopped at an assertion armed too early, and
passed once the assertions were armed after four reset cycles.
The scan shift and power harnesses also run the routed netlists.

Equivalence
-----------

The sign-off runs prove, at each level, the routed netlist equal to the
synthesized one and the synthesized netlist equal to the RTL, for every
output, register, clock, reset and macro input, with ``tst_scan_en`` at 0
and the scan outputs left out. At the top the scan inputs, the partitions'
included, are held at 0 too, because the scan stitching rewires them. The top
is compared with the partitions as black boxes, so inside a partition only
its own proof holds. The landing checks prove the placed partition in the
same two steps, in about a second each.

Coverage and mutants
--------------------

=======================  ===================================  ====================================  ===
figure                   top                                  partition                             bar
=======================  ===================================  ====================================  ===
lines                    99.8%                                100.0%                                90%
branches                 99.5%                                99.1%                                 90%
mutants caught, all      96.7%                                96.7%                                 85%
mutants caught, control  95.0%                                95.0%                                 70%
=======================  ===================================  ====================================  ===

All figures come from the sign-off of the release 1.6 run (``c30``, ``make
signoff`` of 59d436a, reports in ``build/signoff/ifu_top`` and
``build/signoff/ifu_bank``), and the release runs (``--release``, from
227c1ba) on the same layouts give the same figures. The release 1.4 run
(``c20``) gave the same figures too. Each level draws 30
mutants from all of its logic, numbered from 0, and 20 from its control
logic, numbered from 90. A mutant that sign-off proves equivalent is left out
of the count: one in each level's draw from all logic and two in the
partition's control draw. The partition's
figures count the ``ifu_tb`` runs alone, which is what binds at a release.
With the partition bench as an extra bench, the partition's own run catches
all 30, and control stays at 19 of 20. What is
not covered is the default branch of the memory test sequencer's state
decode, which no state reaches, and the test clock select of the clock mux,
because the bench holds ``tst_mode`` at 0.

The clock edge counts of the macro models caught four survivors of the depth
16 runs. The partition gate's enable inverted in the two cycles after reset
delays the edge at which the unit reset registers clear, which
``+test=reset`` now sees as macro clocks that stop two edges late. The slice's
clock enable stuck at 1 (two mutants) clocks the register files in idle
cycles and during a memory test, and the memory test's register file write
stuck at 1 writes them 1,280 times in a test instead of 160, which
``+test=idle``, ``+test=bist`` and ``+test=bist_fault`` see.

The survivors below are those that the release runs of release 1.4 drew on
the ``c20`` layouts, with each mutant's text as the release run's report
gives it. The sign-off step of ``make signoff`` in ``c20`` drew the same
mutants under the same numbers. The release 1.6 run (``c30``) and its
release runs list the same survivors, under the same numbers and with the
same texts. The release 1.3 runs (``c18``) are compared by the
survivors that their logs list, because their full draws were not kept.

The top's draw changed with its RTL. Commit cab317f added the slot bus
merge module, and the ``c20`` draw holds a mutant in it (number 15, in
``rtl/top/ifu_slot_merge.sv``), so the numbers moved: the memory test
mutant of bank 7, number 27 in ``c18``, is number 28 in ``c20``, with the
same text. The top's control survivor keeps number 97. The partition's RTL
is unchanged since release 1.3, and its two survivors have the numbers and
text that they had in ``c18``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - level, run
     - number (``c18``)
     - mutant, as the release run's report gives it
     - why no ``ifu_tb`` run can catch it
   * - top, release run on ``c20``
     - 28, all (27)
     - ``rtl/bank/bank_mbist.sv:49: u_bank7.u_data.rst inverted in 'rst |
       reset', in the logic of u_bank7.u_mbist.clock_enable``
     - The memory test unit's clock enable with the reset term inverted
       (bank 7). An idle unit keeps its done flag and fail bits, which the
       top ignores until the next start clears them. It survives in both
       runs.
   * - top, release run on ``c20``
     - 97, control (97)
     - ``rtl/top/ifu_reasm.sv:149: 'window_count == 4'd8' stuck at 1 in
       '(window_count == 4'd8) & taken', in the logic of
       u_reasm.return_credit_next``
     - The return buffer credit at a count of eight, stuck at 1. No
       reachable count gives another credit. It survives in both runs.
   * - partition, release run on ``c20``
     - 0, all (0)
     - ``rtl/bank/bank_fill.sv:72: u_fill.reset stuck at 0 as the condition
       of 'if (reset) begin', in the logic of u_fill.fill_free``
     - The fill queue's reset as the condition of ``fill_free``. It differs
       only in the partition's first reset cycle, inside the top's own
       reset. The partition bench catches it (seed 2 in the sign-off step
       of ``make signoff``, which therefore lists no survivor in this
       draw).
   * - partition, release run on ``c20``
     - 91, control (91)
     - ``rtl/bank/bank_slice.sv:71: bit 0 of a constant inverted in
       'bist_select <= 1'b0;', in the logic of u_slice.bist_select``
     - The reset value of the slice's BIST select. It differs only while
       neither the test nor the slots use the register files. The partition
       bench misses it too, so it survives in both runs.

``tb/README.rst`` gives each reason in full. They are listed as weaknesses of
the bench.

Project scripts
---------------

These scripts in ``scripts/`` measure targets that sign-off does not judge.
``make signoff`` runs all of them on the final layouts, and the figures are
those of its release 1.6 run (build ``c30``, commit 59d436a). Release
figures gives every figure of these scripts for the latest release's run.

=======================  ===============================  =================  ==================================================
script                   measures                         limit              last figure
=======================  ===============================  =================  ==================================================
``clock_insertion.tcl``  latest clock arrival at a        250 ps             198.4 ps, skew
                         register at SS, with derate                         31.9 ps
``clock_slew.tcl``       clock slew at every tree pin,    Liberty, SDC, and  66.3 ps SS,
                         every corner and mode            60 ps at TT pins   45.8 ps TT,
                                                                             36.2 ps FF
``utilization.tcl``      cells, taps and macros over      54%, within 1      54.15%
                         the core                         point
``vt_share.tcl``         share of SLVT cells: partition,  32%                0.0%, 6.5%,
                         top's own, block as placed                          2.9% without spares
``gated_flops.tcl``      flops behind a clock gate,       at least 92%       99.4% partition,
                         spare flops as ungated                              98.0% top,
                                                                             98.8% block
``check_floorplan.tcl``  die, partition aspect,           each level's       16 of 16 partition
                         utilization, keepouts, channels  targets            items, 21 of 21 top
                         between partitions, pin edges,                      items
                         macro orientation, scan chains
                         of a placed level
``top_clock_tree.tcl``   flat insertion to every          595 ps, 100 ps     542.3 ps,
                         register, skew across                               38.2 ps
                         partitions
``top_clock_slew.tcl``   flat clock slew, every corner    Liberty, SDC, and  53.0 ps at TT pins
                         and mode                         60 ps at TT pins
``top_flat_timing.tcl``  flat setup and hold between      0 ps; no driver    +41.5 ps SS, +16.8 ps FF
                         registers and at the ports,      without            registers; +50.0 ps SS,
                         with parasitics on every         parasitics but     +7.2 ps FF ports (+4.3 ps
                         driver                           unused ``FAx1``    in ``shift``); 1,189 ``CON``
                                                          ``CON`` outputs    outputs without parasitics
``power_workloads.sh``   idle and partial power as        15% and 45%        2.0% and
                         shares of full load                                 39.9% at TT
``scan_shift.sh``        chain trace and shift through    every bit          20,495 flops on 16
                         every chain                                         chains, all pass
``ir_offsets.sh``        the top's static IR drop at      1.6%               1.208% at VDD pads
                         each bump array offset, at                          (17.5, 40) um
                         full load
``ir_sum.tcl``           static IR drop at full load:     0.72%, 1.44% and   0.459%, 0.774% and
                         partition, top at the nominal    2.16% (targets),   1.667% at the worst
                         bump place, sum at the worst     2.4% (limit)       offset
                         offset, each report's power
                         over the full-load window
``spare_report.tcl``     spares, spare ties and revision  as placed          both levels as
                         cells against their placement's                     recorded
                         record
=======================  ===============================  =================  ==================================================

The ``.tcl`` and ``.sv`` files beside ``power_workloads.sh`` and
``scan_shift.sh``, ``ir_offsets_read.tcl`` beside ``ir_offsets.sh``, and
the flat loader ``top_flat_load.tcl``, serve the scripts above.
``ir_map.py`` draws the static IR drop maps of both levels after the IR
sum (``make ir-maps``, ``build/checks/ir_maps/``). The landing checks
(``ci.sh``, ``make ci``) run the bench, coverage and mutants of both levels,
and their last run is in the run record of the landing checks.

Project scripts seen to fail
----------------------------

Each script was run once on a bad input and stopped with a ``FAIL`` line and
a non-zero exit. The runs read the depth-16 layouts kept in ``build/d16``,
with the inputs of the usual make target changed as the table gives. The
scripts exit with 1, and make then reports 2. The floorplan check also
failed two items on the unchanged depth-16 DEF, because the partition's
settings then gave the depth-24 outline. The pin item failed only on the
edited copy.

=======================  ============================================  ====
script                   bad input                                     exit
=======================  ============================================  ====
``clock_insertion.tcl``  partition at SS, limit 150 ps                 1
``clock_slew.tcl``       partition at TT, limit 40 ps                  1
``clock_slew.tcl``       partition at SS, ``func`` with                1
                         ``set_max_transition 30`` on the core clock
``utilization.tcl``      the top's database given as the partition's   1
``vt_share.tcl``         partition database with 40% of its cells      2
                         swapped to SLVT, ``make vt-share``
``gated_flops.tcl``      top, limit 99%                                1
``check_floorplan.tcl``  partition's placed DEF with ``req_valid``     1
                         moved to the south edge
``top_clock_tree.tcl``   SS, skew limit 30 ps                          1
``top_clock_slew.tcl``   TT, limit 40 ps                               1
``top_flat_timing.tcl``  ``func`` with a 700 ps period, not 1,111 ps   1
``top_flat_load.tcl``    partition SPEF cut after its first 623 of     1
                         6,234 nets
``top_flat_timing.tcl``  ``func`` without its clocks                   1
``top_flat_timing.tcl``  the release 1.0 layout, whose port paths      1
                         read -0.5 ps at SS
``top_flat_load.tcl``    the release 1.0 layout with the parasitics    1
                         of ``u_bank0`` left out
``scan_shift.sh``        partition netlist with the scan input of one  1
                         flop tied to 0
``power_workloads.sh``   ``LAYOUT_BUILD`` naming a folder without      1
                         layouts
``power_workloads.sh``   idle limit 1%                                 1
``ir_sum.tcl``           both levels' sign-off reports after the       1
                         partition was rebuilt
``ir_sum.tcl``           the top's drop raised from 1.309% to 1.8%     1
``ir_sum.tcl``           the top's report cut short                    1
``ir_offsets_read.tcl``  a top run that found no partition report on   1
                         the current GDS (partitions at 0 mW)
=======================  ============================================  ====

The lines printed, in the same order:

.. code-block:: text

   clock insertion: FAIL, 201.5 ps over the limit of 150 ps
   clock slew: FAIL, 0 pins over the Liberty or SDC limit, 147 over the kit's clock pin limit
   clock slew: FAIL, 310 pins over the Liberty or SDC limit, 0 over the kit's clock pin limit
   utilization: FAIL, 77.85% is more than 1 percentage points from 54%
   vt share: FAIL, SLVT over 32% in partition 40.0%
   gated flops: FAIL, 98.5% under 99%
   floorplan: ifu_bank pins *: FAIL, 586 of 587 on the north edge; off it: {req_valid at (47.628, 0.042)}
   clock tree: FAIL, skew across the partitions' registers 44.3 ps over 30 ps
   clock slew: FAIL, 0 pins over the Liberty or SDC limit, 1045 over 40 ps
   flat timing: FAIL, func_700 slow misses, paths in .../func_700_slow_setup.txt and .../func_700_slow_hold.txt
   flat: FAIL, 41339 drivers without parasitics, more than 2000
   flat timing: FAIL, .../func_noclock.sdc defines no clock
   flat timing: FAIL, func slow misses at the ports, paths in .../func_slow_ports_setup.txt and .../func_slow_ports_hold.txt
   flat: FAIL, 6023 drivers with loads have no or partial parasitics: u_bank0/_04480_/Y u_bank0/_04481_/Y ...
   scan trace: FAIL, 299 scan flops are on no chain
   scan shift: FAIL, chain trace (see .../scan_bank_cut/trace.log)
   power workloads: FAIL, .../ifu_bank/results/asap7/ifu_bank/base/6_final.v is missing
   power workloads: FAIL, idle above 1% or partial load above 45% of full load
   ir sum: FAIL, ifu_bank: build/d16/signoff/ifu_bank/report.json judged another version of build/ifu_bank/ifu_bank_final.def
   ir sum: FAIL, 2.530% over 2.4% at full load
   ir sum: FAIL, .../report.json cannot be read
   ir offsets: FAIL at (10.5, 11), a partition counts without its power: the power of ifu_bank is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The last two runs read the release 1.0 layouts, the first with the port
paths judged and the second from a copy of the loader that skips the first
partition's parasitics (7,193 drivers without parasitics, 6,023 of them
with a load).

The checks that count the spares were seen to fail on the release 1.2 trial
build (``r12``) or on copies of it, and the layer XOR
in the ECO drill of the release 1.2 run:

=======================  ============================================  ====
script                   bad input                                     exit
=======================  ============================================  ====
``spare_report.tcl``     partition database with ``spare_03_inv1_0``   2
                         resized to ``INVx2``, ``make spare-check``
``spare_report.tcl``     a buffer between a spare tie and              2
                         ``spare_05_sdfh/D``
``spare_report.tcl``     the release 1.1 database, which has no        2
                         spares
``vt_share.tcl``         top with the limit at 2.59%, judged on the    2
                         share without spares
``gated_flops.tcl``      top with the limit at 98.3%, judged on the    2
                         share with spare flops
``check_floorplan.tcl``  a spare flop stitched into a chain            1
``scan_shift.sh``        the same                                      1
``eco_xor.py``           the partition's ECO layout against a copy     1
                         with one cell moved by a site
=======================  ============================================  ====

.. code-block:: text

   spares: FAIL, ifu_bank: 1 differences from the record, 0 breaches of the spare rules
   spares: FAIL, ifu_bank: 3 differences from the record, 1 breaches of the spare rules
   spares: FAIL, no spare cells in .../6_final_c12.odb
   vt share: FAIL, SLVT over 2.59% in own cells 2.6%
   gated flops: FAIL, 98.0% under 98.3%
   floorplan: ifu_bank scan flops on a chain: FAIL, 1349 of 1349; 8 spare flops left out, 1 of them on a chain: spare_00_sdfh
   scan trace: FAIL, chain 2 passes the spare flop spare_00_sdfh
   eco xor, moved copy: FAIL, 12 of 16 layers differ; shapes in build/eco/ifu_bank/xor_moved.gds

The checks of release 1.3 were seen to fail on the release 1.2 layouts
(build ``c13``):

=========================  ============================================  ====
script                     bad input                                     exit
=========================  ============================================  ====
``check_floorplan.tcl``    the top's placed DEF of release 1.2, at       1
                           421.2 x 247.32 um
``hold_on_setup.tcl``      the routed top of release 1.2,                2
                           ``make hold-on-setup``
=========================  ============================================  ====

.. code-block:: text

   floorplan: ifu_top aspect: FAIL, 1.703:1 (421.200 x 247.320 um) against 1.90 to 2.10
   hold on setup paths: FAIL, 239 hold buffers over the limit of 0

The floorplan check passed the other 19 items of that DEF, the die area of
104,171 um² among them. The same hold count passed the release 1.2
partition (no hold buffer on its 100 worst setup paths). On release 1.3 it
fails at both levels and stays a listed miss (Design review, row J2): the
partition carries one hold buffer on a clock gate's enable with 272 ps of
setup slack, the top many on its port paths. In the release 1.6 run the
partition passes and the top still fails (Release figures, section Hold
buffers on setup paths).

The checks of release 1.5 were seen to fail on the release 1.4 layouts
(build ``c20``) and their full-load power and IR runs (run
record Release 1.5, section Release 1.4 at full load), and the flat loader
on a trial top of release 1.5 (trial T1 with the partition of trial 8):

=======================  ============================================  ====
script                   bad input                                     exit
=======================  ============================================  ====
``ir_sum.tcl``           the release 1.4 top report, whose power       1
                         averaged the whole run
``ir_sum.tcl``           the release 1.4 layouts at full load,         1
                         partition 0.969%
``top_flat_load.tcl``    a kind pattern that leaves out the LVT and    1
                         SLVT adders
``ir_map.py``            a voltage file cut short                      1
=======================  ============================================  ====

.. code-block:: text

   ir sum: FAIL, ifu_top: .../report.json took its power over the whole workload run, not the full-load window
   ir sum: FAIL, partition 0.969% (target 0.72%)
   flat: FAIL, drivers without parasitics other than FAx1_ASAP7_75t_R/CON: 7 FAx1_ASAP7_75t_SL/CON, 45 FAx1_ASAP7_75t_L/CON
   ir map: FAIL, /tmp/irbad/trunc/ir/VSS.voltage.csv line 6363 not parsed: FILLER_

The raised and the cut reports of the IR sum are copies of the depth-16
sign-off reports, whose DEF entries were pointed at ``build/d16``. The
unchanged copies pass at 2.039%. The tight power run gave the same figures
as the last power run on the routed top (block idle 1.7% at TT and 2.7% at
SS), so only the limit made it fail. The cut-period run found setup at
-301.0 ps over 4,123 ends.

Two scripts passed or stopped without a verdict on a bad input, and were
mended. The flat timing passed a mode whose constraints defined no clock,
with an infinite slack on no path at all. It now fails where the mode has no
clock or times no path between registers. The IR sum stopped with a Tcl
error and no ``FAIL`` line on a report that was cut short, and now fails
that level by name.

The SLVT fault is also a sign-off fault of the top (``slvt_partition``). Its
build swaps 40% of the partition's cells to SLVT with
``tests/cases/slvt_swap.tcl``, and ``make vt-share`` must then fail. The
four-state check failed from cycle 25 on a copy of the sources without the
reset of the fill unit's credit count (see Four-state and gate-level runs).

Three branches have not been seen to fail. ``clock_insertion.tcl`` fails on
a register with no clock arrival, as the flat clock tree check does, but a
``set_case_analysis`` or ``set_disable_timing`` at one clock gate's output
did not stop the clock at its registers in the timer, so no bad input was
found. The utilization check has no sign-off fault, because it runs only
inside ``make bank-measure``, which remakes the partition's final stage
first. The IR sum has no sign-off fault either.

Comparison of the top's Liberty view
------------------------------------

``make handoff`` times every port of the top at each corner in functional
mode twice, once on the top's Liberty view and once on its final database
with the partitions' views, and fails when a port's worst setup or hold
slack differs by more than 15 ps or a port is timed on one side only. On
the release 1.6 run (build ``c30``) it fails at SS and TT and passes at FF.
The ports that miss are the five AXI readys and valids that release 1.6
masks with the reset, because the view's one arc for each of them follows
the reset register's path and not the slave's. The views are shipped as
written, and the comparison stays a listed miss. Given the FF view as the
SS one, the check failed at SS with 42 of 46 ports apart by up to 433 ps
(``dec_data`` setup). The integration notes describe the views and give
the comparison's figures and the trials on the five outputs.

The final run
-------------

``make signoff`` builds both levels from a clean checkout and runs, in
order:

- the whole sign-off run of the partition and then of the top
  (``build/signoff/ifu_bank`` and ``build/signoff/ifu_top``): lock, design,
  bench, coverage, mutants, gate-level runs, size, equivalence and RTL
  match, structure, crossings, placement, macros, grid, routing, power, IR
  drop, DRC, LVS, corners, parasitics, slack, clocks, electrical, SDC,
  constraints, exceptions, levels, goals and the top's fault,
- the partition's clock insertion, clock slew, utilization, SLVT share and
  gated flops,
- the top's flat clock insertion, skew and clock slew,
- flat timing across the hierarchy in every mode and corner,
- the four-state check,
- the scan shift through every chain of both levels,
- the workload power at idle, partial and full load,
- the top's IR drop at every bump array offset,
- the IR-drop sum of both levels at full load against its targets,
- the IR drop maps of both levels,
- the SLVT share and the gated flops of every level,
- the floorplan and scan targets of both levels.

The antenna check and the frozen and rebuilt checks do not apply to these
configurations, and the run record is written but not compared. An earlier
``make signoff`` run at the 96.768 um partition and the 422.928 um top
failed two steps. The top's IR drop on VDD was 1.677% against its 1.6%, and
the partition's utilization at placement was 52.81% against 54% +-1. The
M8 and M9 straps of both rails were brought to alternate every 3.125 um
(the M9 straps every 2.4 um since release 1.5), the bump array moved to its
nominal place, and the partition's core is one site step
narrower.

Not run or weak
---------------

- Timing, power and IR drop through the SRAMs rest on their typical-only
  views, and the macro power on the specification's estimates, so these figures
  are estimates.
- Activity comes from runs without cell delays, so glitch power is missing.
- Four mutants survive the ``ifu_tb`` runs in the release runs of release
  1.4 on the ``c20`` layouts (top 28 and 97, partition 0 and 91; the top's
  28 was 27 in release 1.3), for the reasons in the table under Coverage and
  mutants. The partition bench catches partition 0.
- No ``ifu_tb`` run fills a bank's request queue or uses up its 24 request
  credits, because traffic at the top's ports never brings a queue past
  about one request. The partition bench fills it at the partition's ports,
  but a full queue inside the whole block stays unchecked.
- The ordering models leave out the row address, sequence tags, the memory
  test, reset and fairness, and use two banks of one row.
- Faults are injected on macro read data only, the counters' wrap is not
  reached, and a start from both memory test sources at once cannot be told
  from a start on the test port alone.
- Global routing of both levels ends with gcell edges over the adjusted
  capacity, by one track each (59 in the top and 15 in the partition in
  the release 1.6 run), which detailed routing clears
  (Release figures, section Global routing). They stay a listed miss.
- The comparison of the top's Liberty view with its database fails at SS
  and TT on five AXI outputs (see Comparison of the top's Liberty view). It
  stays a listed miss.
- The gate-level runs are not a landing step.
- DRC ran on a sample of windows at each level (36 of 100 in the partition,
  231 of 1,152 in the top, in the release 1.4 run).
