Landing checks on a clean clone
===============================

The landing checks ran on a fresh clone of commit ``427f885``, with the
landing scripts, the equivalence job and the floorplan check of this change
added, from an empty environment as CI starts them::

    env -i HOME=/tmp/ci_home PATH="$PATH" CI=true bash .ci/run

The run took 6 min 28 s and ended with ``6 passed, 1 failed`` (exit 2).

=====================================================  ======  ==========================================
step                                                   time    result
=====================================================  ======  ==========================================
function checks of the top (lock, design, bench,       222 s   failed: mutants, 24 of 30 caught (80%),
mutants)                                                       the bar is 85%; mutants alone took 220 s
function checks of the partition (lock, design)        7 s     passed
partition flow through global placement                28 s    passed
partition netlist equal to the RTL                     5 s     passed, two proofs of 1 s each
early sign-off of the partition                        18 s    passed (PARTIAL, as an early run ends)
early sign-off of the top, on its synthesized netlist  60 s    passed (PARTIAL), synthesis included
floorplan and scan targets                             48 s    passed, 15 items of the partition and 19
                                                               of the top, top placement included
=====================================================  ======  ==========================================

The floorplan check holds the partition's utilization to 54% within a band
of one percentage point, counted as sign-off counts it (cells, taps and
macros over the core). The placed partition measured 54.32% (5,838 cells
and taps and 8 macros, 4,290.9 of 7,899.8 um²), and the same count gives
54.84% on the routed partition, as sign-off reported for it.

The mutant survivors are those of the testbench's own runs, for example:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 220 s
   note: survivor 12 (all): rtl/top/ifu_clk_rst.sv:105: 'reset_tail != 2'd0' inverted in
         'rst | bank_rst[b] | (reset_tail != 2'd0)', in the logic of u_clk_rst.bank_enable
   note: survivor 97 (control): rtl/top/ifu_reasm.sv:149: 'window_count == 4'd8' stuck at 1 in
         '(window_count == 4'd8) & taken', in the logic of u_reasm.return_credit_next

The lock check was not applicable in the clone, because sign-off found no
locked files beside it. In the working tree it passes.

Equivalence of the placed partition
-----------------------------------

A direct proof of the placed netlist against the RTL gave no answer after
about three minutes, because the scan flops, their lockup latches and the
buffered scan enable left the checker without a relation between the
registers. The check now proves the chain from the RTL to the synthesized
netlist and from there to the placed netlist. Both proofs start from the
same reset and hold the scan enable low, so their claims compose.

==================================  =====================  ====================
job                                 before                 after
==================================  =====================  ====================
RTL against placed netlist          no answer, 131-197 s   not run
RTL against synthesized netlist     not run                proved, 1 s
synthesized against placed netlist  not run                proved, 1 s
==================================  =====================  ====================

Glitches on clocks and resets are looked for between the RTL and the
synthesized netlist, not in what placement added. The settings and the
checker's lines are in Equivalence job notes.

Checks seen to fail
-------------------

Each of the three checks of this change was run once on a damaged input.

The floorplan check read a copy of the partition's placed DEF with four
edits: a cell moved into the halo of the east data RAM, the ``req_valid``
pin moved to the south edge, the west data RAM turned from ``MY`` to
``R0``, and the scan input of ``u_data.read_valid`` cut off its chain. It
failed five items and exited 1, and the unchanged DEF passed all 15:

.. code-block:: text

   floorplan: ifu_bank keepouts: FAIL, cells within 2.16 x 2.16 um of 8 macros: 1: {_06307_ at u_data.u_ram1.u_macro}
   floorplan: ifu_bank pins *: FAIL, 586 of 587 on the north edge; off it: {req_valid at (47.628, 0.042)}
   floorplan: ifu_bank orientation fakeram_256x128: FAIL, 1 of 2 with pins toward the core centre; not: {u_data.u_ram0.u_macro (R0, pins west)}
   floorplan: ifu_bank scan chains: FAIL, 3 of 4 complete, flops 207 298 298 299; {chain 1 stops after 207 flops}
   floorplan: ifu_bank scan flops on a chain: FAIL, 1102 of 1193, off: ...
   floorplan: ifu_bank 15 items, 10 passed, 5 failed

The four-state check ran on a copy of the sources in which the reset of
the fill unit's credit count (``owed``) was removed. From cycle 25 every
cycle failed, and the run stopped after 25 errors. The unchanged sources
pass in 253 cycles with 40 blocks checked:

.. code-block:: text

   ERROR cycle 25: control output unknown after reset
   xcheck: 25 errors
   BENCH FAIL
   xcheck: FAIL, simulator exit 1

The equivalence check ran on a copy of the placed netlist with one gate
changed from an AND to an OR, in the enable of the data unit's clock gate.
The second proof found the difference in 2 s and the check failed.

Partition function checks and floorplan measures
------------------------------------------------

The partition's function step ran sign-off with ``--only lock,design``, so
the partition bench, the only run that fills a bank's request queue, wraps
it and resets it full, ran first at the next ``make signoff``. The step now
runs lock, design, bench, coverage and mutants, as the top's step does,
with a limit of 20 minutes. Run alone on a loaded machine, it passed in
275 s:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 256 s
   PASS  mutants      2 of 2 items passed, 273 s
           note: survivor 91 (control): rtl/bank/bank_slice.sv:71: bit 0 of a constant inverted in 'bist_select <= 1'b0;', in the logic of u_slice.bist_select

Lines are at 100% (226 of 226) and branches at 99.1% (105 of 106). All 30
mutants of the draw from all logic are caught (one more proved
equivalent) and 19 of 20 from the control logic (two more equivalent).
Survivor 91 is the reset value of the slice's BIST select, which the
partition bench misses too. It is listed in Verification, section Coverage
and mutants, and the locked bench is unchanged.

The floorplan check took the channel width only from the top's settings
and had no aspect item for the partition. Two items now measure the placed
design: ``channels`` at the top, the widest gap from a placed partition to
its east neighbour in the same row, against 10 um, and ``aspect`` at the
partition, its die against at most 1.10 to 1. The spine is not counted as
a channel (Floorplan and budgets, section Top outline).

=============================================  ==============================================  ====
input                                          item                                            exit
=============================================  ==============================================  ====
placed layouts of this run                     channels 9.936 um, aspect 1.025:1, all pass     0
top DEF with ``u_bank3`` moved 2 um east       channels 11.936 um, 1 of 21 items failed        2
top floorplan with ``TOP_CHANNEL_WIDTH=12``    channels 12.096 um (with pins and scan, which   2
                                               the floorplan has not placed yet)
top DEF with the partitions renamed            channels, 0 of 8 partitions found               2
partition DEF with a die of 106.272 um         aspect 1.131:1 (with outline and die area)      2
partition DEF without its ``DIEAREA``          aspect, no outline (with outline)               2
=============================================  ==============================================  ====

.. code-block:: text

   floorplan: ifu_top channels: PASS, widest 9.936 um (u_bank0 to u_bank2) of 6 channels between 8 of 8 partitions, limit 10.0 um
   floorplan: ifu_bank aspect: PASS, 1.025:1 (96.336 x 93.960 um) against 1.00 to 1.10
   floorplan: ifu_top channels: FAIL, widest 11.936 um (u_bank1 to u_bank3) of 6 channels between 8 of 8 partitions, limit 10.0 um
   floorplan: ifu_top channels: FAIL, widest 12.096 um (u_bank0 to u_bank2) of 6 channels between 8 of 8 partitions, limit 10.0 um
   floorplan: ifu_top channels: FAIL, 0 partitions u_bank* found, 8 wanted, no channel between them
   floorplan: ifu_bank aspect: FAIL, 1.131:1 (106.272 x 93.960 um) against 1.00 to 1.10
   floorplan: ifu_bank aspect: FAIL, no outline in the DEF (die 0.000 x 0.000 um)

The check exits with 1 on each bad input, which make reports as 2. The
12 um channel run stopped in global placement, because the east end's
region lost 6.5 um and its cells came to 100.2% of its rows, so its
floorplan DEF was checked. Two older items passed on bad inputs: the die
area item at 0 um2 on the DEF without its outline, and the scan chains
item on chains with no flop. Each now fails there as well:

.. code-block:: text

   floorplan: ifu_bank die_area: FAIL, 0 um2 against the goal of at most 9100 um2
   floorplan: ifu_top scan chains: FAIL, 16 of 16 complete, 16 with no flop, flops 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0

The second line is from the top's floorplan DEF, before the chains are
stitched, where each scan input already reaches its output through the
partitions' chains. On the placed layouts both items pass as before.

The landing checks then ran on a clean clone of ``a26d348`` with an empty
home folder, while a layout build ran beside them::

    env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin HOME=/tmp/ci31home bash .ci/run

They took 11 min 21 s and ended with ``8 passed, 0 failed``.

=====================================================  ======  ==========================================
step                                                   time    result
=====================================================  ======  ==========================================
function checks of the top (lock, design, bench,       305 s   passed, mutants 29 of 30 and 19 of 20
coverage, mutants)
function checks of the partition (lock, design,        199 s   passed, mutants 30 of 30 and 19 of 20
bench, coverage, mutants)
four-state check                                       0 s     passed in 253 cycles
partition flow through global placement                27 s    passed
partition netlist equal to the RTL                     11 s    passed
early sign-off of the partition                        21 s    passed (PARTIAL)
early sign-off of the top                              60 s    passed (PARTIAL)
floorplan and scan targets                             58 s    passed, 16 partition and 21 top items
=====================================================  ======  ==========================================

The lock check was again not applicable in the clone.

Not checked
-----------

- The flow through global placement does not stop by itself on an
  unconstrained endpoint or a constraint that matches nothing. The early
  sign-off steps judge both (``constrained``, ``sdc``).
- The top's early sign-off reads the synthesized netlist, so no taps are
  judged at the top.
- The top is placed with an abstract of the partition's placed database,
  since CI builds no routed partition views.
- The floorplan check holds pins to their edges, not to their spans along
  the edge, and does not check the scan enable's connections. Signal wires
  are judged only in a routed DEF, up to the top signal layer, with M1
  allowed for pin access.
