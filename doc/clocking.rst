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
on cells and nets, setup and hold at both corners.

Modes and case analysis
-----------------------

===========  ============  ===============  ============  ======================
mode         ``tst_mode``  ``tst_scan_en``  BIST select   clocks
===========  ============  ===============  ============  ======================
``func``     0             0                free          ``core_clk``, ``axi_clk``
``bist``     0             0                1             ``core_clk``, ``axi_clk``
``shift``    1             1                free          ``test_clk``
===========  ============  ===============  ============  ======================

At the top the BIST select is the output of the memory test control's select
register, one bit for each bank, and in the partition it is the input port
``bist_mode``. In ``func`` mode the select is left free, not held at 0, so the
paths from the select register through the macro input muxes are timed as
ordinary single-cycle paths. The select does switch while the core clock runs,
and these paths are therefore met at speed. The 8 cycles of settle and
unsettle around a memory test, given in the specification (section Memory test
control), are margin on top of that and carry no multicycle exception. The
``bist`` mode holds the select at 1 and reports the memory test's paths to the
macros separately.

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
passes ``test_clk``.

Clock gating
------------

Clocks are gated at three levels. All gates are the kit's integrated clock
gate, through the wrapper, with ``tst_scan_en`` on the test enable, which
opens them all in scan shift.

==========  ==============================  ===================================  ==================================
level       gate                            placed                               open while
==========  ==============================  ===================================  ==================================
partition   one per partition, at the top   end of the partition's branch,       as the specification gives in
                                            beside its clock pin                 section Clocks and reset
                                                                                 (``ifu_clk_rst``)
unit        one per unit                    top: splitter, window queue,         the unit holds or receives work
                                            east-end stages, return buffer,
                                            fill receive. Partition: one per
                                            unit, straight from the clock pin
register    one per wide register           leaf driver of the register          the register loads
==========  ==============================  ===================================  ==================================

The partition gate is open during reset and for a few cycles after, because
the partition's flops must see the reset edges whether or not work is pending.
The control and status unit, the memory test control and the clocks and reset
unit are left ungated, because they are small and watch events in each cycle.
At least 92% of all flops must be behind a gate, which the project's count
checks on the synthesized netlist (first synthesis: pending).

Clock tree
----------

The core clock enters at the southwest corner and passes the test clock mux
there. The trunk runs east along the south margin on M6 and north up the
middle south channel on M7 to the centre of the spine. From there a balanced
tree runs along the spine, first to the centre of each half, then to each
column, and then north and south to the clock pin in the middle of each
partition's spine edge. The partition gate is the last cell of each branch.
The branches have equal wire lengths, and the arrival at the eight partition
pins differs only by the buffers' variation. The trunk and branch buffers are
LVT or SLVT, on M6 and M7, to keep the top within its insertion budget.

Inside a partition, the pin drives the unit gates directly, and register gates
are the leaf drivers. The top's registers hang on the spine tree behind their
unit gates and are balanced to the arrival at the partitions' registers,
because each partition port is a flop-to-flop path across the boundary. The
AXI gate sits beside the control and status unit, on the same tree node as
that unit's core-clock registers, and the core and AXI flops of the unit see
the same arrival.

The SRAM clock pins are left off the tree while it is built and joined to the
register tree of their unit afterwards. A macro on a separate tree would be
clocked well before the flops that drive its inputs, and the hold repair that
follows would cost many buffers.

The insertion budgets (300 ps for the top and 250 ps for the partition at SS)
and the wire length behind them are derived in Floorplan and budgets, section
Clock insertion.

Reset
-----

``rst_n`` is asynchronous and active low. A two-flop synchronizer on the core
clock turns it into the internal reset, which acts synchronously. Each
partition gets the internal reset through a register in ``ifu_clk_rst``,
placed at its column, and captures it in an input flop. The partition thus
enters and leaves reset two edges after the top.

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

==========  ======  ==================================  ==========================================
level       chains  ports                               length (estimate)
==========  ======  ==================================  ==========================================
partition   4       ``tst_scan_in[3:0]``,               about 390 flops
                    ``tst_scan_out[3:0]``
top         16      ``tst_scan_in[15:0]``,              two partition chains and about 640 of the
                    ``tst_scan_out[15:0]``              top's flops, about 1,420 flops
==========  ======  ==================================  ==========================================

The 16 top chains pass through all 32 partition chains, two each. One load at
100 MHz takes about 14 us (estimate). The scan shift simulation through all
chains is the project's check (first stitched netlist: pending).

In ``shift`` mode ``tst_mode`` selects ``tst_clk`` at the mux and
``tst_scan_en`` opens all clock gates, and all flops shift on ``test_clk``
through their gate branches. Where a chain passes from one gate's branch to
another, a lockup latch (``DLLx1``, transparent while its clock is low) is
placed after the last flop of the branch it leaves and clocked by that branch.
The next flop then holds for half a cycle against the skew between the
branches. Each partition's chain ports cross from a top branch into the
partition's branch, and back, so the latches at these crossings sit in the
top. A latch is clocked by the top's branch where a chain enters a partition,
and by the partition gate's output where it leaves one. ``tst_scan_en``
reaches all flops and gates and is buffered as a tree.
