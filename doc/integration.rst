Integration notes
=================

Moneywort-IFU is placed 96 times on the chip, once in each core, between the
fetch target queue on its west edge and decode on its east edge. Fill beats
from L2 arrive on the north edge, and the AXI4-Lite slave and the test ports
are on the south edge. The core clock, its AXI phase and the reset enter at
the southwest corner. The rules at the ports are in the interface
specification. This page gives what the chip, the core, L2 and the tester
must do to meet them, and the views you receive.

Placement
---------

The block is hardened as one layout, ``ifu_top``, with its eight bank
partitions inside. Its outline is 470.016 x 237.6 um (111,676 um², 1.98
to 1), derived in Floorplan and budgets, section Top outline. Place every
copy as drawn (``R0``), with its origin on the chip's tracks of M4, M6 and
M7, so that the pins fall on tracks. The sign-off covers this orientation
only. A mirrored copy would move the clock entry away from the corner and the
bump array relative to the straps, and has not been checked.

Signals of the block use M2 to M7. M8 and M9 carry its power straps over the
whole outline and take the chip's bumps directly, so the chip must not route
over the block on any layer.

Inside the outline the partitions stand in two rows of four, 96.336 x
93.96 um each, with 9.936 um channels between the columns, the 42.12 um
spine between the rows, a west end of 19.008 um and an east end of
35.856 um beside the columns. You need their places
to locate a failing bank (see Memory test):

=====  =====  ======  ======================  ===========
bank   row    column  origin (um)             orientation
=====  =====  ======  ======================  ===========
1      south  0       (19.008, 4.32)          ``R0``
3      south  1       (125.280, 4.32)         ``R0``
5      south  2       (231.552, 4.32)         ``R0``
7      south  3       (337.824, 4.32)         ``R0``
0      north  0       (19.008, 149.04)        ``MX``
2      north  1       (125.280, 149.04)       ``MX``
4      north  2       (231.552, 149.04)       ``MX``
6      north  3       (337.824, 149.04)       ``MX``
=====  =====  ======  ======================  ===========

Pins on the west and east edges are on M4 and M6, and pins on the north and
south edges on M7. The pin placer holds each group to the span below, so
the routed pins lie inside it.

=====  ===================================  =====  ==========================================
edge   interface                            pins   span (um)
=====  ===================================  =====  ==========================================
west   fetch target queue (``ftq_``)        70     y = 98.28 to 149.04, the spine
east   decode window (``dec_``)             552    y = 51.30 to 196.02, the spine and half of
                                                   each partition row beside it
north  fill link (``fill_``)                270    x = 211.008 to 259.008, over banks 2 and 4
south  AXI4-Lite (106), memory test and     118    x = 108.312 to 132.312, around the channel
       test mode (12)                              between columns 0 and 1
south  scan chains of column ``k``          8      x = 61.176 + 106.272k to 73.176 + 106.272k,
                                                   under bank 2k+1
south  ``clk``, ``clk_axi_en``, ``rst_n``,  4      x = 0.5 to 4.5, the southwest corner
       ``tst_clk``
total                                       1,046
=====  ===================================  =====  ==========================================

Power and bumps
---------------

The block takes its supply from the chip's 50 um bump array. VDD pads must
sit at (x0 + 50i, y0 + 50j) um from the block's origin, with x0 =
10.5 and y0 = 11, and VSS pads
25 um east and north of them. At that place each rail has five rows of pads
over the block, 45 for VDD and 40 for VSS. The M8 straps are 2.0 um wide and
those of the two rails alternate every 3.125 um, so each rail has an M8
strap every 6.25 um. The M9 straps are 1.36 um wide and each rail has one
every 4.8 um, so at least three straps of its rail lie under every 16 um pad
wherever the array falls. The pads therefore always connect, but the drop
depends on where they fall.

The specification allows 3% per rail at 1.25 times full-load power. Static
drop is proportional to current, so the limit at full load is 2.4%. The
drops of the two levels add along the path from bump to cell. Each level
keeps a tenth of its share as the target, so that the block can also take
a 1.0 GHz grade. The drops are measured at full load, with the power taken
over the workload's full-load window (2,935 to 7,383 ns of the 8,108.7 ns
run), in the release 1.6 run of ``make signoff`` (build ``c30``, commit
59d436a):

===================  ========  ========  ================================================  ========
level                limit     target    path                                              measured
===================  ========  ========  ================================================  ========
partition            0.8%      0.72%     M6 straps to the M1 and M2 rails                  0.459%
top, nominal place   1.6%      1.44%     bumps, M9 and M8 straps, M7 straps down to the    0.774%
                                         partitions' M6 pins
top, worst offset    1.6%                as above                                          1.208%
sum, nominal place   2.4%                                                                  1.233%
sum, worst offset    2.4%      2.16%                                                       1.667%
===================  ========  ========  ================================================  ========

The partition's drop and the top's drop at the nominal place come from the
sign-off runs of ``make signoff`` (``build/signoff/ifu_bank`` and
``build/signoff/ifu_top``). The worst offset comes from the ir offsets runs
(``scripts/ir_offsets.sh``), which move the array over the block and repeat
the top's power and IR checks at each place. Their worst case has the VDD
pads at x0 = 17.5 and y0 = 40 um, where the drop peaks on VDD in the
northeast corner of the east end (460.6, 217.4 um).
``make ir-sum`` adds the partition's drop to the top's at each place and
holds the three targets. It refuses a report whose power was not taken over
the full-load window. All drops are static, with ideal supplies at the
pads, so the drop in the package and the bumps comes on top. They are
estimates, because they rest on the estimated power of the macros (see
Estimates).

If the chip's array cannot sit at the nominal place, generate the feed
points for the place it takes (``make bump-array BUMP_X0=x0 BUMP_Y0=y0``) and
repeat the top's power and IR checks before you accept it.

Clocks
------

``clk`` is the core clock at 0.9 GHz. It enters at the southwest corner,
where the port buffer, the test clock mux and the first trunk buffer are
held in the west end's lowest rows, and a trunk carries it to the middle of
the spine.
The tree is described in Clocking, reset and scan, section Clock tree. The
top clock tree check of ``make signoff`` (``make top-clock-tree``) measured,
at SS with the 5% late derate, in the release 1.6 run (build ``c30``):

=======================================  ==============================================  ========
path from ``clk``                        measured                                        limit
=======================================  ==============================================  ========
to the partitions' clock pins            303.6 to
                                         308.9 ps
to the top's own registers               341.4 to
                                         542.3 ps
to the latest register of the block      542.3 ps                                        595 ps
skew across the partitions' registers    38.2 ps                                         100 ps
=======================================  ==============================================  ========

The chip's clock spine must deliver ``clk`` to the pin at 0.9 GHz with a slew
no worse than a ``BUFx2_ASAP7_75t_R`` gives at the pin, which is the driver
the block was timed with. The port budgets below count from the mean clock
arrival at the block's port registers, so the chip must clock the
neighbouring registers of the fetch target queue, decode and L2 at that same
arrival, or take the difference out of the budgets. The clock's jitter and
the remaining skew between this pin's tap and the neighbours' registers must
fit in the 33 ps of setup and 8 ps of hold uncertainty that the constraints
give every clock.

``clk_axi_en`` must be driven by a flop on ``clk`` in the core's clock unit
and must alternate in every cycle, from before the reset is released and for
as long as ``clk`` runs. Run the AXI4-Lite master on ``clk`` with
``clk_axi_en`` as its clock enable. It acts at each edge at which
``clk_axi_en`` was high in the preceding cycle, and the block's ``axi_clk``
rises at the same edges. Note that the block builds its AXI gate enable from
the inverse of the last value of ``clk_axi_en``. If ``clk_axi_en`` stays low
for two cycles, ``axi_clk`` runs at the full core rate, for which the AXI
logic is not timed, and if it stays high, ``axi_clk`` stops. Either leaves the
slave in an undefined state until the next reset.

``tst_clk`` is the 100 MHz test clock. It is asynchronous to ``clk`` and is
used only while ``tst_mode`` is 1. Hold it low otherwise.

Port budgets
------------

Each budget is the part of the cycle used outside the block, counted from the
mean clock arrival at the block's port registers. An input may arrive as late
as its budget after the clock edge, and an output leaves the pin at least its
budget before the next edge. The minimum delay is 0 at every port, so the
block's hold repair covers a neighbour's register right at the pin. In the
release 1.3 run of ``make signoff`` (``build/signoff/ifu_top``), the mean arrival
at the core clock's port registers is 454.3 ps
after the ``clk`` pin at SS, 347.9 ps at TT
and 286.9 ps at FF. The AXI port registers see
467.4 ps, 355.3 ps
and 290.5 ps, and the port registers sit within
19.5 ps of their mean at SS.

=================================================  =========  ============  ===================
ports                                              direction  budget        clock
=================================================  =========  ============  ===================
``ftq_`` inputs                                    in         500 ps        ``core_clk``
``ftq_ready``                                      out        500 ps        ``core_clk``
``dec_`` outputs                                   out        450 ps        ``core_clk``
``dec_ready``                                      in         450 ps        ``core_clk``
``fill_`` inputs                                   in         550 ps        ``core_clk``
``fill_credit``, ``fill_link_rst``                 out        550 ps        ``core_clk``
``axi_`` inputs and outputs                        both       800 ps        ``axi_clk``
``clk_axi_en``                                     in         500 ps        ``core_clk``
``tst_scan_in``                                    in         500 ps        ``core_clk``
``tst_scan_out``                                   out        500 ps        ``core_clk``
every port above, in scan shift                    both       2,000 ps      ``test_clk``
``rst_n``, ``tst_bist_start``                      in         asynchronous  synchronized
``tst_bist_done``, ``tst_bist_fail``               out        static        none
``tst_mode``, ``tst_scan_en``                      in         static        none
=================================================  =========  ============  ===================

The reverse handshakes (``ftq_ready`` and ``dec_ready``), the fill link's
credit and reset outputs and the AXI phase input ``clk_axi_en`` have budgets
of their own in the sign-off configuration, equal to those of their
interface above. Every input is taken as driven by a ``BUFx2_ASAP7_75t_R``
and every output as loaded with 3 fF, in every mode.

The scan ports carry no data outside scan shift, but their paths are timed
in every mode, with the budget of the fetch ports in ``func`` and ``bist``.
Inside the block the scan inputs' paths to the chains then have the time that
scan shift gives them (Clocking, reset and scan, section Shift paths in the
core clock's constraints).
The wire from ``rst_n`` or ``tst_bist_start`` to its synchronizer's first
stage is held to one core period (1,111 ps) and has no hold check.
``tst_bist_done`` and ``tst_bist_fail`` change only when a test ends and may
be sampled at any time after ``tst_bist_done`` rises. Their wire from the
register is held to one core period as well. ``tst_mode`` and
``tst_scan_en`` select the mode and are held constant in each mode's
constraints, so set them before the clocks of that mode run.

Reset
-----

Hold ``rst_n`` low for at least 16 cycles of ``clk``, with ``clk`` running
and ``clk_axi_en`` alternating. The block leaves reset 2 or 3 cycles after
``rst_n`` rises, because a two-flop synchronizer turns it into the internal
reset. The core and AXI domains of the block are reset together and cannot
be reset apart. Each partition enters and leaves reset two edges after the
top and needs at least 4 cycles of it, which the 16-cycle minimum covers with
margin. The derivation is in Clocking, reset and scan, section Reset.

Reset the AXI4-Lite master, or its port to the block, with the block. A
transfer that is open when the reset starts gets no response. The interface
specification, section Clocks and reset, gives the first edges at which the
slave takes a transfer after reset.

A reset in mid-traffic loses every block and fill beat in flight. The core
must fetch the lost blocks again, and must invalidate or refill any line whose
beats were in flight, because the line may be partly written. The cache keeps
its contents through reset, so after power-up the core must invalidate every
line before the first fetch.

Fill link
---------

L2 keeps a credit count for the link and sends a beat only while it holds a
credit, one credit for each beat. ``fill_link_rst`` is high from the first
edge of the internal reset until 4 cycles after it ends. In the 8 cycles after
it falls, the block returns its 8 initial credits on ``fill_credit``, one
pulse a cycle, one for each entry of its fill buffer. L2 must:

- clear its credit count and send nothing while ``fill_link_rst`` is high,
  because beats sent then are dropped and earn no credit,
- count the initial credits as they arrive after ``fill_link_rst`` falls, and
  never start from a fixed number, because a reset of the block alone would
  then leave L2 with credits that the block no longer knows of,
- add one credit for each pulse on ``fill_credit`` and take one for each beat,
  since the link has no ready and a beat sent without a credit is lost,
- expect no credits during a memory test. The credits of beats that arrive
  during a test, and any initial credits not yet returned when it is taken,
  are returned after it ends.

Fills and fetches of one row are ordered by the edge at which each was
accepted at its port, as the interface specification gives in section Order of
fills and reads. The core can thus rely on a fetch accepted after a beat to
see that beat.

Memory test
-----------

Each bank tests its eight macros with March C- at the core clock. You start a
test in one of two ways:

- software writes ``BIST_CTRL`` with the bank mask in bits ``[7:0]`` and 1 in
  bit 31, which starts a test of the banks in that mask,
- a tester raises ``tst_bist_start``, which starts a test of all eight banks.

A start is taken only when no test is pending or running, so one that comes
during a test is ignored. When both sources start in the same cycle, the
test covers the union of their banks. Once a start is taken, ``ftq_ready`` stays low and no fill credit is returned
until the test ends. The block first drains every queue, buffer and slot, so
decode must go on taking windows. The BIST select then rises, the banks start
8 cycles later so that the select has settled at every macro, and the select
falls 8 cycles after the last bank is done. The results are then posted
together: ``STATUS[1]`` and ``tst_bist_done`` rise, the fail bits are
valid, and ``STATUS[2]`` reports that the cache contents are lost. The core
must then:

- invalidate every line of the cache,
- refill any line with a beat sent before ``tst_bist_done`` rose, because
  beats that arrive while the test holds the macros are dropped,
- clear ``STATUS[2]`` by writing 1 to it.

The results locate a failing bank and macro. ``tst_bist_fail[b]`` and bit
``b`` of ``BIST_BANKFAIL`` are set when bank ``b`` failed. Byte lane
``b mod 4`` of ``BIST_FAIL_LO`` (banks 0 to 3) or ``BIST_FAIL_HI`` (banks 4
to 7) then names the macro:

=======  ==================================  ============================================
bit      macro in the partition              place in a partition drawn as ``R0``
=======  ==================================  ============================================
0        ``u_data.u_ram0.u_macro``           256x128, bytes 0 to 15, west end
1        ``u_data.u_ram1.u_macro``           256x128, bytes 16 to 31, east end
2 to 7   ``u_slice.u_rf0.u_macro`` to        32x46, slot bits 46k to 46k + 45 for bit
         ``u_slice.u_rf5.u_macro``           2 + k, one row under the spine-facing edge,
                                             west to east
=======  ==================================  ============================================

The partition's instance is ``u_bank<b>``, placed as the table in Placement
gives. The north-row partitions are mirrored about the x axis, so their slot
row also lies next to the spine. This follows the Self-Contained Test
designers guide, Section I (An Introduction to SCT), in which every module
carries its own test and a fail response isolates the fault to that module.

To run a memory test from the tester:

#. Hold ``tst_bist_start`` low through reset, with ``tst_mode`` at 0 and
   ``clk`` running. A level that is high when ``rst_n`` rises starts nothing.
#. Raise ``tst_bist_start`` once the block is out of reset, and hold it high
   for at least one ``tst_clk`` period (10 ns).
#. Bring it low again for at least one ``tst_clk`` period before the next
   start.
#. Wait for ``tst_bist_done`` and read ``tst_bist_fail[7:0]``.

Scan and mode pins
------------------

Two static pins select the mode:

===================  ============  ===============  ================================
mode                 ``tst_mode``  ``tst_scan_en``  clock
===================  ============  ===============  ================================
functional, memory   0             0                ``clk``, with ``clk_axi_en``
test                                                alternating
scan shift           1             1                ``tst_clk``, up to 100 MHz
scan capture         1             0                ``tst_clk``
===================  ============  ===============  ================================

Outside test, hold ``tst_mode``, ``tst_scan_en``, ``tst_clk`` and
``tst_bist_start`` low, and drive ``tst_scan_in`` low, as the equivalence
checks of sign-off assume.

In scan shift, ``tst_mode`` selects ``tst_clk`` at the mux and
``tst_scan_en`` opens every clock gate, so every flop shifts on the test
clock. The 16 chains run from ``tst_scan_in[k]`` to ``tst_scan_out[k]``.
Chain ``2b + c`` passes through a sixteenth of the top's flops, cut west to
east along the block, and then through chains ``2c`` and ``2c + 1`` of
partition ``b``. The macros are not on the chains. The memory test covers
them.

=====================  ==================================================================
item                   value
=====================  ==================================================================
chains                 16 (``tst_scan_in[15:0]`` to ``tst_scan_out[15:0]``)
flops in each chain    1,280 to 1,282
top's own flops        606 or 607 in each chain
partition chains       337 to 338 flops, two in each top chain
lockup latches         1,330 in the top, 245 in each partition
one load               1,282 ``tst_clk`` cycles, 12.8 us at 100 MHz
=====================  ==================================================================

Each chain holds:

=====  ===========  ==============================  ==========
chain  top's flops  partition flops (partition)     all flops
=====  ===========  ==============================  ==========
0      606          674 (``u_bank0``)               1,280
1      606          675 (``u_bank0``)               1,281
2      607          674 (``u_bank1``)               1,281
3      606          675 (``u_bank1``)               1,281
4      607          674 (``u_bank2``)               1,281
5      606          675 (``u_bank2``)               1,281
6      607          674 (``u_bank3``)               1,281
7      606          675 (``u_bank3``)               1,281
8      606          674 (``u_bank4``)               1,280
9      607          675 (``u_bank4``)               1,282
10     606          674 (``u_bank5``)               1,280
11     607          675 (``u_bank5``)               1,282
12     606          674 (``u_bank6``)               1,280
13     607          675 (``u_bank6``)               1,282
14     606          674 (``u_bank7``)               1,280
15     607          675 (``u_bank7``)               1,282
=====  ===========  ==============================  ==========

The figures are those of the release 1.4 run (``make signoff``), and Release
figures, section Scan chains, gives them for the latest run. The lengths
come from the scan stitch of the layout flow, and ``make scan-shift``
shifts a pattern through every chain of the routed netlists. A chain can
invert its data, depending on the scan
flops' ``QN`` taps and the inverters that repair left on it. ``make
scan-shift`` writes the length and polarity of each chain to
``build/checks/scan_top/chains.args``, and your patterns must use them.
Capture cycles can enable the macros, so after any scan test set
``tst_mode`` to 0, apply a reset, and treat the cache as lost.

Power
-----

The power of the standard cells at full load, at idle and under partial load
(two banks busy) comes from ``make power-workloads`` in ``make signoff``. It
runs the testbench's workloads on the routed netlists and takes their
activity with the layouts' parasitics. The target fails when idle power
exceeds 15% or partial load 45% of full load. These figures leave the
macros out. The top's SLVT cells are all logic and buffers on its late
paths, and their leakage is in these figures, as is that of the spare
cells. Release figures gives the latest release's run: the power of the
partitions, the top and the block at the typical and slow corners in section
Power, and the SLVT share in section Threshold voltage, clock gating and
spares.

The power check of the sign-off run adds the macros from the estimates in
Floorplan and budgets, section Macro power, and gives the total of the block
and of each partition at full load, over the workload's full-load window
(Release figures, section Power). These
totals are estimates, and the IR-drop figures rest on them.

Hand-off views
--------------

Chip integration places the top level (``ifu_top``) from its LEF and Liberty
views, and the partition's views (``ifu_bank``) come along for anyone who
times the top flat. You build both sets from the final databases with::

   make handoff

The target writes ``build/handoff/ifu_bank/`` and ``build/handoff/ifu_top/``,
which contain the same files for each level, and then compares the top's
Liberty view with its full database (see below). The partition's LEF and
Liberty files are those that ``bank-views`` writes, copied unchanged. To build
from other databases, set ``HANDOFF_TOP_RESULTS``, ``HANDOFF_BANK_RESULTS``
and ``HANDOFF_BANK_VIEWS``, and set ``HANDOFF_PREREQS`` empty so that the flow
is not rerun.

=============================== =================================================
File (``LEVEL`` is ``ifu_bank`` Purpose
or ``ifu_top``)
=============================== =================================================
``LEVEL.gds``                   Layout. The top's GDS has the eight partitions
                                merged in.
``LEVEL.lef``                   Abstract for placement and routing above the
                                level: outline, pins and blocked layers.
``LEVEL_slow.lib``              Timing view at SS (0.63 V, 100 C), for setup.
``LEVEL_typical.lib``           Timing view at TT.
``LEVEL_fast.lib``              Timing view at FF, for hold.
``LEVEL.v``                     Routed netlist with the scan chains stitched,
                                for gate-level simulation and flat timing.
``LEVEL_max.spef``              Parasitics at the maximum RC corner.
``LEVEL_min.spef``              Parasitics at the minimum RC corner.
``LEVEL_func.sdc``              Functional mode constraints.
``LEVEL_bist.sdc``              Memory test mode constraints.
``LEVEL_shift.sdc``             Scan shift mode constraints.
=============================== =================================================

Each Liberty view is written in a session that loads only its own corner.
With several corners loaded, the fast view would get the slow corner's clock
to output. The views are written from the core clock constraints with the
``set_driving_cell`` lines removed, because the timing model counts the clock
port's driving cell into every arc. The top's views time the partitions with
the partition's view of the same corner.

The ASAP7 kit has one set of extraction rules, so the maximum and minimum
SPEF files are the same. Both files are still written, for tools that expect
one of each. A spread between the RC corners has to come from the derates
in the constraints.

The SDC files are written by the timer after it reads each mode on the final
database with the clock tree built. Every ``source`` line is resolved, and
each port budget names the register whose clock arrival is nearest the mean
(``-reference_pin``). You can read these files without the project's
constraint procedures.

Using the top's Liberty view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The view's arcs are given relative to the ``clk`` pin and include the clock
insertion inside the top. Note the following when you time the view at
chip level:

* The AXI ports' arcs refer to ``clk``. Inside the top, the AXI clock is
  generated from every second core clock edge (edges 1, 2 and 5), so you must
  generate it at the view's ``clk`` pin and time the AXI ports against it.
* The budgets in the block's SDC count from the mean clock arrival at its
  registers. The view has no registers, so budgets that you apply to it count
  from the clock edge at ``clk``.
* The bounds on ``rst_n``, ``tst_bist_start``, ``tst_bist_done`` and
  ``tst_bist_fail`` use ``-ignore_clock_latency`` in the block. The view's
  arcs carry the insertion, which no exception can remove. On the view the
  inputs' bounds therefore come out optimistic and the outputs' pessimistic
  by the insertion (about 410 ps and
  500 ps at SS).
* The view covers the core clock only. The scan shift mode (``tst_clk``) has
  no arcs in it.
* ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
  ``axi_rvalid`` fall at the core edge at which the internal reset begins,
  and the view's arc of each follows that path from the reset register.
  Their setup arcs are early by up to 53 ps at SS, as the comparison below
  shows, so take up to 53 ps off their setup slack on the view.

Comparison of the view with the full database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` times every port of the top twice at each corner in
functional mode: once on the Liberty view, wrapped in a module with the same
ports, and once on the final database with its SPEF and the partition's
views. Both sessions read the same constraints with ideal clocks, generate
the AXI clock at ``clk``, and count clock latency in the static ports' bounds,
as described above. The check fails when any port's worst setup or hold slack
differs by more than 15 ps, or when a port is timed on one side only.
``make handoff-compare`` reruns the comparison on the files already written.

The tolerance of 15 ps is under half the 33 ps setup uncertainty, so a view
inside it cannot hide a miss that the uncertainty would not cover. It lies
above the largest difference found on a correct view, which comes from the
view's table interpolation, and a view from the wrong corner is off by 80 ps
or more.

``make handoff`` on the databases of the release 1.6 run (build ``c30``)
fails at SS and TT and passes at FF:

======  ======  ================  ==================  ===============
corner  result  ports over 15 ps  largest difference  port
======  ======  ================  ==================  ===============
SS      FAIL    5 of 46           53.3 ps (setup)     ``axi_bvalid``
TT      FAIL    4 of 46           27.2 ps (setup)     ``axi_bvalid``
FF      PASS    0 of 46           12.6 ps (setup)     ``axi_bvalid``
======  ======  ================  ==================  ===============

The ports that miss are the five AXI readys and valids that release 1.6
masks with the reset. On each of them the view gives more setup slack than
the database, by 31.5 ps (``axi_arready``) to 53.3 ps (``axi_bvalid``) at SS
and by 18.8 to 27.2 ps at TT, where ``axi_arready`` passes. Their hold
agrees within 0.4 ps, and the other 41 ports agree within 7.7 ps
(``axi_araddr`` setup at SS).

These outputs are reached through their mask gates from the reset register
at every core edge and from the slave's registers at the AXI edges. The
timing model gives each port one clock-to-output arc, and it takes the
reset register's path (680.2 ps from ``clk`` to ``axi_arready`` at SS)
rather than the slave registers' path (711.7 ps). A trial view with the
reset's arcs into the mask gates disabled agreed on setup within 0.6 ps,
but its hold came out 17.5 to 40.4 ps optimistic, because the reset's path
is also the shortest. A false path from the core clock to these ports in
the views' constraints changed nothing. The views are therefore shipped as
written, and the comparison stays a listed miss. With the 800 ps AXI budget
of the comparison, the database gives these outputs 652 to 674 ps of setup
slack at SS.

The check was seen to fail on the databases of the earlier depth-16 layout
(``build/d16``). Given the FF view as the SS one, it failed at SS with
42 of 46 ports apart by up to
433 ps (``dec_data`` setup).

Spare cells and the metal revision
----------------------------------

Both levels carry clusters of spare cells, so that a late logic fix can be
made in the metal layers alone. The partition holds 8 clusters and the top
48, placed among the registers of each level (the top's in the spine and
both ends).
Every cluster holds the same 16 cells and two tie-low cells:

====================  =====  =================================
cell                  count  use in a fix
====================  =====  =================================
``INVx1``             2      inversion, small loads
``INVx4``             1      inversion, long nets
``BUFx2``             1      delay or repeat a net
``BUFx4``             1      repeat a long net
``NAND2x1``           2      AND, OR with inverted inputs
``NOR2x1``            2      OR, AND with inverted inputs
``AOI21x1``           1      AND-OR terms
``OAI21x1``           1      OR-AND terms
``AO22x1``            1      2-to-1 mux with one ``INVx1``
``XOR2x1``            1      compare, parity
``SDFHx1``            1      a new register bit
``TIELOx1``           2      the tie of the cluster's inputs
====================  =====  =================================

All cells are RVT. Each input of a spare is tied to one of its cluster's
tie-low cells, the spare flop's ``CLK``, ``SE``, ``SI`` and ``D`` included,
and each output is left open. The spares are placed fixed, kept from repair
and the clock tree, and left out of the scan chains. They appear in the
netlists, the GDS and the SPEF of both levels. Instances are named
``spare_NN_KIND`` (``NN`` the cluster, ``KIND`` as ``nand2_0`` or ``sdfh``),
and the tie cells ``spare_NN_tie_0`` and ``spare_NN_tie_1`` drive the nets
``spare_NN_low_0`` and ``spare_NN_low_1``. Each level's flow writes the
placed spares to ``spares.txt`` beside its final database, and
``make spare-check`` compares the final layout with that record.

Every register of the partition lies within 23.4 um of a cluster (95th
percentile 14.8 um), and every register of the top within 20.0 um (13.1 um),
in the release 1.6 run.
A spare gate that drives a net to a register 25 um away and back sees about
50 um of M2 or M3 wire, some 9 fF and 2.3 kOhm by the platform's layer
values, which adds roughly 10 ps of wire delay and keeps a ``NAND2x1``'s
output slew well inside the kit's limits at 0.9 GHz. That set the count of
clusters, together with the area: 13.5 um2 in the partition (1.37% of its
988.7 um2 of standard cells) and 81.2 um2 in the top (1.18% of 6,867.8 um2),
figures of the release 1.2 run. By the kit's Liberty the spares of the
whole block leak about 0.1 uW at TT. Each flop count and share in these
notes and the run record says how it counts the spares. Where the spares
make a target stricter, as for the flops behind clock gates, the judged
figure counts them.

To use a spare, disconnect its inputs from the tie net, connect them and its
output to the nets of the fix, and route the changed nets again. No cell is
added or moved, so the base layers stay as they are. A spare flop must also
be joined to the clock: take the leaf net of the register that the fix sits
beside, and check the clock skew and the leaf's slew after routing. The
project's ECO drill (``make eco-drill``) makes three such changes, and its
record is in the run table.

The metal revision is ``ID[7:0]`` of the AXI4-Lite ``ID`` register. Each of
its eight bits has a tie-high cell and a tie-low cell side by side beside
the register's read logic (``u_csr.g_rev[N].u_rev_hi`` and ``u_rev_lo``).
The bit's net is on the tie-low cell in the base layout, which reads
revision 0. To change the revision, move each bit that becomes 1 from its
tie-low to its tie-high cell, leaving the other cell's output open. That
change touches only the wires between the pair and the read logic.

Estimates
---------

The kit's SRAM macros are abstract models. The kit has no layout for them, so
the GDS holds them as empty cells, and layout checks take them as their LEF
pins. Their Liberty has a typical view only (0.7 V, 25 C), which the
partition's flow also uses at SS and FF with a 10% derate. The following
figures rest on those views and are estimates:

- every setup and hold slack on a path into or out of a macro, in the
  partition and in the partition's timing views at each corner,
- the clock arrival at the macros' clock pins, which sets their hold margin,
- the macro power and every total that includes it (Power),
- the static IR drop of both levels and their sum (Power and bumps), which
  is driven by that power.
