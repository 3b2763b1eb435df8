Integration notes
=================

Moneywort-IFU is placed once in each core, between the fetch target queue on
its west edge and decode on its east edge. Fill beats from L2 arrive on the
north edge, and the AXI4-Lite slave and the test ports are on the south edge.
The core clock and the reset enter at the southwest corner, next to the core's
clock spine. The rules at the ports are in the interface specification. This
page lists what the core, L2 and the test logic must do to meet them, the
views you receive, and how you test the block.

Placement
---------

The block is hardened as one layout with its eight bank partitions inside. Its
outline is 409.968 x 245.16 um, derived in Floorplan and budgets, section Top
outline. Signals use M1 to M7, and M8 and M9 carry power from the 50 um bump
array over the whole block, so nothing of the core may route over it. The
pins and their spans along each edge are listed in Floorplan and budgets,
section Top pins.

Clocks
------

``clk`` is the core clock at 0.9 GHz.

``clk_axi_en`` must be driven by a flop on ``clk`` in the core's clock unit
and must alternate in every cycle, from before the reset is released and for
as long as ``clk`` runs. Run the AXI4-Lite master on ``clk`` with
``clk_axi_en`` as its clock enable: it acts at each edge at which
``clk_axi_en`` was high in the preceding cycle, and the block's ``axi_clk``
rises at the same edges. Note that the block builds its AXI gate enable from
the inverse of the last value of ``clk_axi_en``. If ``clk_axi_en`` stays low
for two cycles, ``axi_clk`` runs at the full core rate, for which the AXI
logic is not timed, and if it stays high, ``axi_clk`` stops. Either leaves the
slave in an undefined state until the next reset.

``tst_clk`` is the 100 MHz test clock. It is asynchronous to ``clk`` and is
used only while ``tst_mode`` is 1.

Port budgets
------------

Each budget is the part of the cycle used outside the block, counted from the
mean clock arrival at the block's port registers. An input may arrive as late
as its budget after the clock edge, and an output leaves the pin at least its
budget before the next edge. In the routed block that mean arrival is 468 ps
after the ``clk`` pin at SS, 358 ps at TT and 295 ps at FF (layout sign-off of
the top, ``build/signoff_top_layout``). Clock the core's registers at these
ports to the same arrival, or take the difference out of the budgets.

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

Every input is taken as driven by a ``BUFx2_ASAP7_75t_R`` and every output as
loaded with 3 fF. The scan ports carry no data outside scan shift, but their
paths are timed in every mode, with the budget of the fetch ports in ``func``
and ``bist``. The wire from ``rst_n`` or ``tst_bist_start`` to its
synchronizer's first stage is held to one core period (1,111 ps) and has no
hold check. ``tst_bist_done`` and ``tst_bist_fail`` change only when a test
ends and may be sampled at any time after ``tst_bist_done`` rises. Their wire
from the register is held to one core period as well. ``tst_mode`` and
``tst_scan_en`` select the mode and are held constant in each mode's
constraints, so set them before the clocks of that mode run.

Reset
-----

Hold ``rst_n`` low for at least the minimum given in the interface
specification, section Clocks and reset, with ``clk`` running and
``clk_axi_en`` alternating. The core and AXI domains of the block are reset
together and cannot be reset apart.

Reset the AXI4-Lite master, or its port to the block, with the block. A
transfer that is open when the reset starts gets no response.

A reset in mid-traffic loses every block and fill beat in flight. The core
must fetch the lost blocks again, and must invalidate or refill any line whose
beats were in flight, because the line may be partly written. The cache keeps
its contents through reset, so after power-up the core must invalidate every
line before the first fetch.

Transfers in the first cycle after reset are taken as at any other time.

Fill link
---------

L2 keeps a credit count for the link and sends a beat only while it holds a
credit, one credit for each beat. The duties of L2 are:

- While ``fill_link_rst`` is high, clear the credit count and send nothing.
  Beats sent then are dropped and earn no credit.
- After ``fill_link_rst`` falls, count the initial credits as they arrive on
  ``fill_credit``, one pulse a cycle. Never start from a fixed number, because
  a reset of the block alone would then leave L2 with credits that the block
  no longer knows of.
- Add one credit for each pulse on ``fill_credit`` and take one for each beat.
  There is no ready, so a beat sent without a credit is lost.
- During a memory test, expect no credits. The credits of beats that arrive
  during a test are returned after it ends.

Fills and fetches of one row are ordered by the edge at which each was
accepted at its port, as the interface specification gives in section Order of
fills and reads. The core can thus rely on a fetch accepted after a beat to
see that beat.

Memory test and cache invalidation
----------------------------------

Software starts a memory test by writing the start bit of ``BIST_CTRL``, and a
tester starts one with a rising edge on ``tst_bist_start``. Once a start is
taken, ``ftq_ready`` stays low and no fill credit is returned until the test
ends. The block first drains, so decode must go on taking windows. When the
test ends, ``STATUS[1]`` and ``tst_bist_done`` rise and ``STATUS[2]`` reports
that the cache contents are lost. The core must then:

- invalidate every line of the cache,
- refill any line with a beat sent before ``tst_bist_done`` rose, because
  beats that arrive while the test holds the macros are dropped,
- clear ``STATUS[2]`` by writing 1 to it.

Each bank reports its own result, so a failing bank and macro can be located:
``tst_bist_fail`` and ``BIST_BANKFAIL`` give one bit for each bank, and
``BIST_FAIL_LO`` and ``BIST_FAIL_HI`` one bit for each macro. This follows the
Self-Contained Test designers guide, Section I (An Introduction to SCT), in
which every module carries its own test and a fail response isolates the fault
to that module.

Test access
-----------

For scan, set ``tst_mode`` and ``tst_scan_en`` to 1 and clock ``tst_clk`` at
up to 100 MHz. The 16 chains run from ``tst_scan_in[15:0]`` to
``tst_scan_out[15:0]``, with 1,201 to 1,203 flops each, so one load takes
1,203 test clock cycles. Capture with ``tst_scan_en`` at 0 and ``tst_mode``
still at 1. Capture cycles can enable the macros, so after any scan test set
``tst_mode`` to 0, apply a reset, and treat the cache as lost.

To run a memory test from the tester:

#. Hold ``tst_bist_start`` low through reset, with ``tst_mode`` at 0 and
   ``clk`` running.
#. Raise ``tst_bist_start`` once the block is out of reset, and hold it high
   for at least one ``tst_clk`` period. A test covers all eight banks.
#. Bring it low again for at least one ``tst_clk`` period before the next
   start.
#. Wait for ``tst_bist_done`` and read ``tst_bist_fail[7:0]``.

A start that comes during a test is ignored.

Hand-off views
--------------

The make targets of each level build its views from its routed database. You
run them from the project's root, and every target runs the stages in front
of it as needed.

=========  ======================  =====================================================
level      target                  views
=========  ======================  =====================================================
partition  ``make bank-final``     GDS, DEF, Verilog netlist with scan, SPEF
partition  ``make bank-views``     abstract LEF with pins, obstructions and supply
                                   straps, and Liberty at the slow, typical and fast
                                   corners
top        ``make top-final``      GDS with the partitions merged, DEF, Verilog
                                   netlist with scan, SPEF
both       none                    SDC of the ``func``, ``bist`` and ``shift`` modes
=========  ======================  =====================================================

The final files of a level are ``6_final.*`` in
``build/LEVEL/results/asap7/LEVEL/base``, where ``LEVEL`` is ``ifu_bank`` or
``ifu_top``, and each DEF is also copied to ``build/LEVEL/LEVEL_final.def``.
The partition's views are in ``build/ifu_bank/views``, and both make includes
are in ``flow/``. The kit has one RC set, so one SPEF serves every corner. No
target builds a LEF or Liberty view of the top yet.

The constraints are in ``constraints/ifu_bank`` and ``constraints/ifu_top``.
They take the mean clock arrival, from which every port budget counts, from
the sign-off command's SDC procedure ``at_mean_arrival``. Supply that
procedure with the constraints, or replace it with the arrival of your own
tree.

The SRAM macros are the kit's abstract models. The kit has no layout for them,
and the GDS holds them as empty cells. Their Liberty has a typical view only,
so timing and power through them are estimates.
