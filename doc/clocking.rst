Clocking, reset and scan
========================

The block runs on one core clock of 0.9 GHz. The AXI4-Lite slave runs on a
clock made from it by a clock gate that passes one pulse in two. The two
clocks are synchronous, and all paths between them are timed. A separate test
clock drives the scan chains. One asynchronous reset, synchronized to the core
clock, resets both functional domains.

Clocks
------

=============  ================================================  ========  =============
clock          source                                            period    modes
=============  ================================================  ========  =============
``core_clk``   port ``clk`` (partition: port ``clk``)            1.111 ns  func, bist
``axi_clk``    generated clock on the AXI clock gate's output    2.222 ns  func, bist
``test_clk``   port ``tst_clk`` (partition: port ``clk``)        10.0 ns   shift
=============  ================================================  ========  =============

All clocks have 33 ps of setup and 8 ps of hold uncertainty. Timing is closed
at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C), with a 5% early and late derate
on cells and nets, setup and hold at both corners. In the partition the macros
take 10%, because their timing views are typical only.

Modes and case analysis
-----------------------

===========  ============  ===============  ============  ==========================
mode         ``tst_mode``  ``tst_scan_en``  BIST select   clocks
===========  ============  ===============  ============  ==========================
``func``     0             0                free          ``core_clk``, ``axi_clk``
``bist``     0             0                1             ``core_clk``, ``axi_clk``
``shift``    1             1                free          ``test_clk``
===========  ============  ===============  ============  ==========================

At the top the BIST select is the output of the memory test control's select
register, one bit for each bank, and in the partition it is the input port
``bist_mode``. In ``func`` mode the select is left free, not held at 0, so the
paths from the select register through the macro input muxes are timed as
ordinary single-cycle paths. The select does switch while the core clock runs,
and these paths are therefore met at speed. The 8 cycles of settle and
unsettle around a memory test, given in the specification (section Memory test
control), are margin on top of that and carry no multicycle exception. An
assertion in the memory test control checks that each bank's start comes only
after 8 cycles of select. The ``bist`` mode holds the select at 1 (at the top,
the select register's ``QN`` at 0).

In the partition, ``func`` and ``bist`` differ only in ``bist_mode``, and
``shift`` puts ``test_clk`` on port ``clk`` with ``tst_scan_en`` at 1. The
partition has no ``tst_mode`` port, because the test clock mux is at the top.

Scan capture, with ``tst_mode`` at 1 and ``tst_scan_en`` at 0, has no separate
mode. Below the mux its paths and clock gates are the functional ones and
share the clock path from the mux. Their hold is that of ``func``, and their
setup has the full 10 ns. The test clock's arc through the mux is common to
launch and capture and is not timed in any mode.

AXI clock
---------

The AXI clock gate is the kit's integrated clock gate, behind the clock gate
wrapper in ``ifu_clk_rst``. Its enable comes from a flop on the core clock
that samples the inverse of ``clk_axi_en``. Because ``clk_axi_en`` alternates,
the inverse of its last value is its next value, and the enable is high in the
cycle before each edge at which the master sees ``clk_axi_en`` high:

==========  ==================================  ==================  =============
core edge   ``clk_axi_en`` sampled at the edge  enable, after edge  ``axi_clk``
==========  ==================================  ==================  =============
N-1         0                                   1                   no edge
N           1                                   0                   rises
N+1         0                                   1                   no edge
N+2         1                                   0                   rises
==========  ==================================  ==================  =============

The enable flop is not reset. It follows ``clk_axi_en`` through reset, so
``axi_clk`` keeps running and the AXI domain sees the reset.

In the constraints, ``axi_clk`` is a generated clock on the gate's output pin,
with ``core_clk`` as master:

.. code-block:: tcl

   create_generated_clock -name axi_clk -source [get_ports clk] \
       -master_clock core_clk -edges {1 2 5} $axi_gate_output

The edges give a pulse half a core period wide in one core period of two.
Paths between ``core_clk`` and ``axi_clk`` are timed as synchronous paths in
both directions, with no clock groups and no false paths. A core flop read by
the AXI side, such as a counter, thus has one core period. The ``axi_`` port
budgets count against ``axi_clk``. In ``shift`` mode the gate is open and
passes ``test_clk``. In the routed top the AXI port registers see a mean
arrival of 467.4 ps at SS, against
454.3 ps for the core clock's port registers
(release 1.3 run of ``make signoff``, ``build/signoff/ifu_top``).

Clock gating
------------

Clocks are gated at three levels. All gates are the kit's integrated clock
gate with ``tst_scan_en`` on the test enable, which opens them all in scan
shift.

==========  ======================================  ===================================  ================================
level       gates                                   placed                               open while
==========  ======================================  ===================================  ================================
partition   one per partition, at the top           spine edge, beside the partition's   as the specification gives in
                                                    clock pin, last cell of its branch   section Clocks and reset
unit        top: splitter, window queue, east-end   top: on its tree branch.             the unit holds or receives work
            stages and their bus register, return   Partition: in a row beside the
            buffer, fill receive, the control and   clock pin's buffer
            status counters, the memory test
            sequencer. Partition: request queue,
            data, fill, slot slice, memory test
register    inferred by synthesis on registers      leaf driver of the register          the register loads
            with a load enable
==========  ======================================  ===================================  ================================

The partition gate is open during reset and for a few cycles after, because
the partition's flops must see the reset edges whether or not work is pending.
The clocks and reset unit, the reassembly pointer's slot counts and flags,
the memory test control's state, select and start registers and a few strobes
of control and status are left ungated, because they watch events in every
cycle. At least 92% of all flops must be behind a gate, which
``make gated-flops`` counts on the routed databases in the release 1.4 run
of ``make signoff`` (Release figures gives those of the latest run):

=========  ============================================================  ==============================
level      flops behind a gate                                           share
=========  ============================================================  ==============================
partition  1,349 of 1,349                                                100.0%
top        9,557 of 9,703                                                98.5%
block      20,349 of                                                     99.3%
           20,495, with eight partitions
=========  ============================================================  ==============================

Clock tree
----------

In the partition the clock pin drives one buffer, as sign-off asks of every
port, and the five unit gates (``ICGx3``, LVT) stand in a row beside it and
hang on that buffer. Buffers that the tree builder puts in front of a small
unit's gate are moved behind the gate. Register gates are the leaf drivers.
The SRAM clock pins are taken off the tree while it is built. Each unit gate
that clocks macros then drives one trunk buffer, which drives a buffer at
each macro's clock pin, so the macros are two stages behind their unit gate
and the registers three or four. The macros are thus clocked ahead of the
registers that write them, which covers their 50 ps input hold with few hold
buffers. Repair is kept off the clock cells, because it sized them down to
mend hold and moved the macros' clock behind their registers.

At the top the core clock enters at the southwest corner, where the test
clock mux sits beside the clock pins in the west end's lowest rows, and each
clock port gets a buffer of its own. A trunk of ``BUFx16f`` buffers runs from
the mux up the west end to the spine's west end and east along the middle of
the spine to a ``BUFx24`` at its centre (x = 226.572 um, midway between the
outer columns' clock pins), four buffers in all. From the centre, one buffer
in the middle of each half drives the partition gates (``ICGx1``, LVT) of its
two columns, which stand on the spine's edges beside the partitions' clock
pins. Each partition gate drives its partition's clock pin alone and a
``BUFx4`` beside it, which clocks the chains' lockup latches on that branch.
The top's own sinks hang on two register roots, one in each half, driven
from the centre net. The tree builder builds the register trees below these
roots and balances them against the partitions' insertion, taken from the
partition's timing views, because each partition port is a flop-to-flop
path across the boundary. The trunk, the spine tree, the partition gates
and their outputs are kept from the tree builder and from repair. Clock
wires are estimated on M6 at the top and on M5 in the partition.

The port buffer of ``clk``, the mux, the trunk, the half buffers and the
register roots are SLVT. The first three are common to every sink, and the
half buffers and the register roots stand at the same level below the
centre, so the flavour moves the partitions' and the top's arrivals alike.
The trunk's nets are routed under a non-default rule of twice the
spacing on M6 and M7. The router puts the climb up the west end on M7 and
the runs along the spine on M6, the top routing layers. A wider wire is not
used, because the platform's extraction rules hold one width for each layer
and would not see it.

You list the trunk's stages on the routed top with ``make top-clock-trunk``.
It gives every cell and net from ``clk`` to the latest partition clock pin
and to the latest register of the top on each side of the centre, at SS with
the late derate. The path to the latest partition pin in the release 1.3 run
and in the release 1.4 run is as follows:

=======================  ======================  =====  =========  ========  ======================  =====  =========  ========
stage                    release 1.3             cell   wire       wire      release 1.4             cell   wire       wire
                                                 ps     um         ps                                ps     um         ps
=======================  ======================  =====  =========  ========  ======================  =====  =========  ========
``clk`` port                                            2.8        3.3                                      2.7        3.3
port buffer              ``BUFx4`` LVT           26.7   0.8        0.1       ``BUFx4`` SLVT          22.9   0.8        0.1
test clock mux           ``OA222x2`` LVT         48.0   1.1        0.2       ``OA222x2`` SLVT        39.8   1.1        0.3
trunk, corner            ``BUFx16f`` LVT         27.0   124.8      14.2      ``BUFx16f`` SLVT        22.1   120.4      14.0
trunk, west end          ``BUFx16f`` LVT         31.7   110.6      11.1      ``BUFx16f`` SLVT        25.7   110.6      12.5
trunk, spine             ``BUFx16f`` LVT         31.0   110.8      15.6      ``BUFx16f`` SLVT        25.5   111.0      13.2
spine centre             ``BUFx24`` LVT          42.0   215.2      17.0      ``BUFx24`` SLVT         33.6   215.5      17.3
half buffer              ``BUFx16f`` LVT         39.7   191.6      11.8      ``BUFx16f`` SLVT        31.4   174.1      10.8
partition gate           ``ICGx1`` RVT           34.4   1.2        0.1       ``ICGx1`` LVT           32.4   5.5        0.4
tree builder's buffer    ``BUFx4`` LVT           32.2   5.1        0.3       none
total                    386.2 ps                312.6             73.6      305.1 ps                233.4             71.7
=======================  ======================  =====  =========  ========  ======================  =====  =========  ========

In release 1.3 the cells took four fifths of the insertion and the wires one
fifth, so the fix went to the stages. The wider spacing cut the capacitance
of the trunk's spine net from 18.8 to 14.5 fF, since its neighbours had held
47% of it, and its wire delay from 15.6 to 11.9 ps. On the other trunk nets
it changed little. The tree builder also hung each partition's clock pin
behind a ``BUFx4`` of its own below the gate, which put 32 ps on the
partitions' side alone. The pin now hangs on the gate. When the two latches
of each branch were left on the gate's output without a buffer, the gate
drove them up to 46 um away, and the partition pins spread over 49 ps at the
clock tree stage, hence the ``BUFx4``.

The balance between the top's registers and the partitions' has moved with
each outline. Release 1.0 drove the register roots from the centre, and the
top's registers arrived 31 ps ahead of the partitions'; release 1.1 from
the half buffers, 20 ps after; release 1.2 gave each root a feed buffer of
its own, 7.7 ps after. At the 2:1 outline the top's registers spread over
the west end, the spine and the east end at full height, and with the feed
they came 28.8 ps after the partitions'. The roots now hang on the centre
net, and the partition gates are ``ICGx1``, one clock pin each. Release 1.3
took them in RVT to hold the partitions back. With the SLVT trunk and the
partition pin on its gate, the RVT gates left the partitions' registers
11.1 ps after the top's (502.5 against 491.4 ps), so release 1.4 takes the
LVT ``ICGx1``. The fill unit's gate is clocked a ``BUFx2`` later than its
root, because its enable comes from ``fill_valid`` on the north edge within
the fill port's budget, which counts from the mean arrival at the
registers. This moves the fill registers later by the same delay. The
trials are in the run record Release 1.3, section Clock.

The clock's entry cells are held (``FIRM``) in the corner rows: both cells of
the test clock mux, the port buffers of ``clk`` and ``tst_clk`` and the first
trunk buffer, each in a row of the matching orientation. The other cells make
room around them. When they were left to the legalizer, repair buffers of
the south edge's ports filled the corner rows, and the port buffer and the
first trunk buffer were moved 99 um north into the spine. That put 70 ps of
wire on the clock's first net and cost the fetch port paths their setup
margin. The run record Closure at a request queue depth of 24, section Fetch
and fill port paths, gives the path.

The partition's figures come from its clock insertion check
(``scripts/clock_insertion.tcl``) and the top's from ``make
top-clock-tree``, flat over all eight partitions, both in the release 1.6
run (``make signoff`` of 59d436a, build ``c30``):

============================================  ==============================================  ===============
figure at SS, late, with derate               measured                                        limit
============================================  ==============================================  ===============
partition, clock pin to latest register       198.4 ps                                        262.5 ps (plan)
partition, register skew                      31.9 ps
top, ``clk`` to the partition clock pins      303.6 to                                        315 ps (plan)
                                              308.9 ps
top, ``clk`` to the top's registers           341.4 to
                                              542.3 ps
block, ``clk`` to the latest register         542.3 ps                                        595 ps
skew across the partitions' registers         38.2 ps                                         100 ps
mean arrival, top's registers                 503.0 ps
mean arrival, partitions' registers           494.8 ps                                        within 10 ps
                                                                                              of the top's
============================================  ==============================================  ===============

The plan gave the top 300 ps (315 ps with derate) and the partition 250 ps
(262.5 ps). Both shares come out within their plans, and the latest
register keeps 52.7 ps to the specification's 595 ps. The two means are
8.2 ps apart, the top's later, within the 10 ps aim. They were 3.1 ps apart
in release 1.4 and 10.6 ps in release 1.5, where the top's synthesis first
read the new partition views (run record Release 1.5, section Second make
signoff). The flat port paths meet setup and hold in every mode (Release
figures, section Flat timing). The top's earliest sinks are the lockup
latches behind the partition gates' ``BUFx4``. The budgets and the wire
behind them are derived in Floorplan and budgets, section Clock insertion.

Clock slew stays within the Liberty and SDC limits at every corner and
mode, and within the kit's 60 ps at clock pins at the typical corner. The
worst is 45.8 ps in the partition and 53.0 ps in the flat top, at the
register gate ``clockgate$_353``, in the release 1.6 run (54.8 ps in
release 1.4). The routed ECO of each level mends the clock pins whose slew
at SS is over 60 ps. It upsizes only the tree builder's buffers
(``clkbuf_leaf*`` in the partition, ``clkbuf_[0-9l]*`` at the top) and
leaves the hand-built trunk, the spine tree and the register roots as
built, because upsizing a register root loads the spine's centre net. In
the second ``make signoff`` of release 1.5 (``c22``) the ECO upsized the
west register root to ``BUFx24``, and the top's registers came 11.8 ps
after the partitions'. A clock pin that is still over 60 ps then gets a
``BUFx12f`` of its own beside it, whatever drives it. In the release 1.6
run the top's ECO upsized six leaf buffers (five from ``BUFx8`` to
``BUFx12`` and one from ``BUFx12`` to ``BUFx16f``) and gave one clock pin a
buffer of its own:

==================================  ======================================  ==========
clock pin                           driver                                  slew at SS
==================================  ======================================  ==========
``clockgate$_725/CLK``              window queue's unit gate                62.7 ps
                                    (``u_reasm.u_winq.u_gate.u_icg``)
==================================  ======================================  ==========

The partition's ECO found no clock pin over 60 ps.

The flat runs of the top allow drivers without parasitics by kind, not by
count. Only the unused inverted carry outputs of full adders (``FAx1``
``CON``), none of which drives a load, may lack them, and a driver of any
other kind fails the load. There are 1,189 of them in the release 1.6 run,
1,191 in release 1.5 and 1,190 in release 1.4, because the count moves
with each synthesis of the top. The open outputs of the spare
cells and the revision's tie-high cells are counted apart. The spare flops have their clock pins tied low, and the
clock checks leave them out.

Reset
-----

``rst_n`` is asynchronous and active low. A two-flop synchronizer on the core
clock turns it into the internal reset, which acts synchronously. Each
partition gets the internal reset through a register in ``ifu_clk_rst`` and
captures it in an input flop. The partition thus enters and leaves reset two
edges after the top.

All control flops reset synchronously, since the kit's scan flops have no
asynchronous reset. The plan rests here on the RADC Testability Notebook,
Section II (Validation Phase Tasks), Task V2E "Incorporate initialization into
design", which asks that each sequential element can be brought to a known
state from a pin. Three kinds of flops have no reset:

- the two synchronizer stages, which make the reset,
- the AXI gate's enable flop, which must follow ``clk_axi_en`` through reset,
- wide data registers (buffer and queue entries, the slot output register,
  the pipeline's data stages), whose valid bits are reset.

The macros are not reset either. The cache keeps its contents through reset,
as the interface specification states, and the memory test writes all macros.

The minimum length of ``rst_n`` is set in the interface specification, section
Clocks and reset. It must cover the following:

=========================================================  =================================
what the reset must clear                                  core cycles of internal reset
=========================================================  =================================
control flops of the top (synchronous reset)               1
partition reset, after its register and input flop         4 (the partition's minimum)
AXI domain, two ``axi_clk`` edges                          4
synchronizer uncertainty at entry and exit                 1
=========================================================  =================================

The internal reset lasts as long as ``rst_n`` is low, give or take one cycle
of synchronizer uncertainty, so ``rst_n`` must be low for at least 5 cycles.
The interface's minimum leaves ample margin above that. The delay of two edges
into the partition shifts its reset but does not shorten it, and the partition
gate opens one edge after the internal reset rises, well within the
partition's four cycles.

Scan
----

Each flop is an ``SDFH`` scan flop (``SDFHx1`` to ``SDFHx4``). Synthesis maps
to ordinary flops, a script swaps them for their scan twins after the
floorplan, and the chains are stitched by location after the first global
placement. The macros are not on the chains. They are covered by the memory
test.

==========  ======  ===================================  ======================================================================
level       chains  ports                                length and lockup latches
==========  ======  ===================================  ======================================================================
partition   4       ``tst_scan_in[3:0]``,                337 to 338 flops,
                    ``tst_scan_out[3:0]``                245 latches in all
top         16      ``tst_scan_in[15:0]``,               a sixteenth of the top's flops, then two chains of one partition
                    ``tst_scan_out[15:0]``               (lengths in Release figures, section Scan chains)
==========  ======  ===================================  ======================================================================

Top chain 2b+c runs through a sixteenth of the top's flops and then through
chains 2c and 2c+1 of partition b. The stitch orders the top's flops along a
serpentine of 10.8 um bands, west to east, with the flops of each clock
branch kept together, and cuts that order evenly. Most of the top's flops lie
in the east end, so they fill the chains of the eastern columns, and the
flops along the spine fill those of the western ones. A chain whose flops lie
east of its own column runs there from its scan input port and back to its
partition, up to about 300 um each way. These runs are timed at the core
clock (see Shift paths at the core clock below). One load at
100 MHz takes as many cycles as the longest chain has flops. The target is
at most 1,345 flops in a chain, the mean of 1,281 plus 5%. In the release
1.4 run chains 0, 8, 10, 12 and 14 hold 1,280 flops, chains 1 to 7 hold
1,281 and chains 9, 11, 13 and 15 hold 1,282, so a load takes 1,282 cycles,
12.8 us (Integration notes, section Scan and mode pins, splits each chain). The chain
lengths, the top's own lockup latches and the time of one load are given in
Release figures, section Scan chains. The shift simulation through every
chain passes at both levels on the routed netlists (``make scan-shift``).
The run record of the workload power, scan shift and IR-drop sum describes
the check.

In ``shift`` mode ``tst_mode`` selects ``tst_clk`` at the mux and
``tst_scan_en`` opens all clock gates, and all flops shift on ``test_clk``
through their gate branches. Where a chain passes from one gate's branch to
another, a lockup latch (``DLLx1``, transparent while its clock is low) is
placed after the last flop of the branch it leaves and clocked by that branch.
The next flop then captures the data half a cycle later, which covers the
skew between the branches. At the top, a latch on the top's branch stands
where a chain enters a partition, and a latch on the partition gate's output
stands between the partition's two chains. ``tst_scan_en`` reaches all flops
and gates and is buffered as a tree.

Shift paths at the core clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout flow reads the core clock's constraints with ``tst_scan_en``
free, so that it repairs the hold of the shift paths, and it times their
setup at 1.111 ns. The ``func`` and ``bist`` modes of sign-off time them at
1.111 ns too: they hold ``tst_scan_en`` at 0, but the timer keeps the scan
flops' ``SI`` checks under that case analysis, so every path into a scan
input is a core clock path in those modes as well as a test clock path in
``shift``. The flow therefore keeps these paths at the core clock, and the
balanced chains meet it by their placement:

- The top's flops of one chain are a run of the serpentine, so the paths
  between them are short. A chain that runs from its scan input port to
  the east end and back to its partition has its long wires on full-cycle
  paths, from the port and from the last top flop to the entry latch.
- The lockup latch where a chain enters its partition, and the one between
  the partition's two chains, join the slot band region over the
  partition's column during global placement, so they stand at the
  partition's pins. Their half-cycle paths into the partition stay short.

In a trial that left the entry latches free (trial 10 of the release 1.4
closure record), the placer put them beside the top's flops in the east
end, up to 300 um from the partition, and the flat ``func`` timing at SS
missed by up to 238.8 ps on the path from ``scan_lockup_280`` to
``u_bank1/u_reqq.entries[14][1]/SI``. With the latches in the band, the
same path from ``scan_lockup_280`` has +100.0 ps in the layout of the
release 1.4 run (flat, ``func``, SS).

Lockup latches in the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The number of lockup latches follows from the number of clock branches, not
from the order of the chains. Synthesis puts a register gate on each group of
flops that load together, 241 gates for 1,316 flops, and the other 33 flops
hang directly on the five unit gates. At the stitch the 1,349 scan flops are
therefore spread over 246 gated-clock nets, with 2 to 16 flops on a net and 6
on most of them. The stitch keeps the flops of each net together and orders
the nets by the serpentine position of their centres, so that every net is
entered once. Each chain of about 337 flops thus crosses 56 to 67 branch
boundaries. The three cuts between chains fall inside branches, so the
chains hold 245 boundaries, and each of them has its latch. The table gives
the counts on the release 1.0 layout of the partition. A boundary counts as a
unit gate change when the two branches hang on different unit gates.

=====  ==========  ==============  =======================  =================
chain  scan flops  lockup latches  between register gates   between unit
                                   of one unit gate         gates
=====  ==========  ==============  =======================  =================
0      337         64              61                       3
1      337         67              61                       6
2      337         58              35                       23
3      338         56              51                       5
all    1,349       245             208                      37
=====  ==========  ==============  =======================  =================

The clock tree balances all 246 branches against each other, so the two
branches at a latch differ little. The next table gives the skew at the
latches and the hold slack of the shift paths, measured by static timing
analysis of the same layout in ``shift`` mode with its extracted parasitics.
The skew is the clock arrival at the first flop of the branch entered less
the arrival at the last flop of the branch left, each the mean of the early
and late arrival of the rising edge at the slow corner. A positive skew takes
from hold. The hold slack without the latch is an estimate and not a timed
path. It takes the data that the flop launches at the latch input, adds the
wire from the latch to the next flop, and sets it against the next flop's hold
requirement as timed through the latch. That requirement contains the late
clock arrival, the 8 ps hold uncertainty, the credit for the shared clock path
and the flop's scan input hold time.

=====================  =======  ========================  ==============  ====================  ====================
branch change          latches  skew, min / median / max  hold slack      hold slack without    hold slack without
                                (slow corner)             through the     the latch, worst /    the latch, worst /
                                                          latch, worst    median (slow)         median (fast)
                                                          (slow)
=====================  =======  ========================  ==============  ====================  ====================
register gates of one  208      -9.1 / -0.1 / +13.6 ps    5,018.0 ps      20.6 / 56.6 ps        1.4 / 11.2 ps
unit gate
unit gates             37       -27.5 / -1.2 / +20.7 ps   5,005.6 ps      23.2 / 47.8 ps        1.0 / 8.7 ps
all                    245      -27.5 / -0.1 / +20.7 ps   5,005.6 ps      20.6 / 56.1 ps        1.0 / 11.1 ps
=====================  =======  ========================  ==============  ====================  ====================

Half of the latches see less than 1.4 ps of skew either way, and the largest
skew is 27.5 ps, between two unit gates. By the estimate, every shift path
would meet hold without its latch at both corners. At the fast corner the
margin is thin, with 85 of the 245 paths below the 10 ps hold margin that the
layout flow's repair keeps.

Ordering the chains by clock gate branch would not remove most of the latches,
because the stitch already does so. With a latch at every branch change, four
chains need at least 242 latches. The present stitch has three more, because
its chain cuts fall inside branches. The count falls only if latches are
placed where the unit gate changes and not between register gates under one
unit gate. The present order, which follows position, changes unit gate 37
times and would keep 37 latches. If the stitch also kept the branches of each
unit gate together, four chains would need at most four. In both cases the
shift paths between register gates of one unit gate must meet hold without a
latch. For the present pairs the estimate above gives at least 20.6 ps at the
slow corner but only 1.4 ps at the fast corner, so the hold repair would be
expected to add buffers on these paths. A new order also pairs other branches,
whose skew and scan wire length have not been measured.

The chains are left unchanged because timing in shift does not ask for it.
In the release 1.0 layout of the partition, ``shift`` mode has a worst setup
slack of 4,797.8 ps and a worst hold slack of 25.3 ps at the slow corner, and
4,884.8 ps and 6.2 ps at the fast corner, with no failing path.
