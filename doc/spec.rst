Moneywort-IFU specification
===========================

Moneywort-IFU is the fetch block splitter and instruction-cache bank scheduler
of a server core. It is built in ASAP7 for a 0.9 GHz core clock, with one
top level, ``ifu_top``, and a bank partition, ``ifu_bank``, that is hardened
once and placed eight times as ``u_bank0`` to ``u_bank7``. Bank ``b`` holds the
chunks whose address bits ``[7:5]`` equal ``b``. The ports and registers are
in the interface specification. This page gives the units, the pipeline, the
clocks and the floorplan.

Pipeline
--------

A block with no queued work in its banks takes these steps. Edge 0 is the
edge that accepts the block at the port, and each step is captured at the
edge given.

=====  =========================================================
edge   step
=====  =========================================================
0      block into the splitter's input register
1      chunks and windows formed, block dispatched (splitter register)
2      bank column register (top)
3      request queue write (partition)
4      macro read
5      parity formed, slot written, ``slot_written`` set
6      ``slot_written`` registered at the top
7      pointer issues the window's slot reads
8      ``slot_read`` captured in the partition
9      slot macro read
10     partition output register
11     east-end register, after the even and odd OR chains
12     checks and half swap, window into the return buffer's output register
=====  =========================================================

``dec_valid`` is high from edge 12, so decode can take the first window at
edge 13. The testbench's latency run measures 12 (run ``bench`` of the
function sign-off, ``first_window_latency_cycles``).

Four cycles of the 16-cycle target are left. A fill beat takes the fill port
register and the forward register, going through the buffer only when older
beats wait there, so it reaches its partition two edges after it was accepted
at the earliest. From its dispatch decision a request passes three registers to the
partition's queue (splitter, column, queue), and from its forward decision a
fill passes two (forward register, queue). A fill and a
request that reach a partition at the same edge are ordered request first,
since the fill's stamp counts that request.

Top units
---------

Splitter (``ifu_split``)
~~~~~~~~~~~~~~~~~~~~~~~~

The input register takes a block whenever it is empty or its block is
dispatched in the same cycle. Alongside the block it keeps the bank mask and
window count, computed on the way in, so that ``ftq_ready`` is a short path
from flops. A block is dispatched whole, in one cycle, when every bank in its
mask has a request credit and a slot credit, the window queue has room for
all its windows, and no fill beat that arrived before it is still waiting for
one of its banks. Each bank's row is formed by its own adder
(``S[13:8] + 1`` when the bank lies below the block's first bank, else
``S[13:8]``), so the five-to-eight fan-out needs no crossbar. The requests are
registered at the splitter and again in a column register next to each bank.
The sequence tag of a request is a 5-bit count of the requests sent to its
bank.

================  ==========================  =====================================
credit            initial value               returned by
================  ==========================  =====================================
request, a bank   ``REQ_QUEUE_DEPTH`` (24)    the bank's ``req_free``
slot, a bank      32                          the pointer's slot read
window queue      32                          the pointer's issue of a window
================  ==========================  =====================================

Fill receive (``ifu_fill``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port register feeds an 8-entry buffer. Each cycle the oldest beat whose
bank has a fill credit (2 for each bank, returned by ``fill_free``) and is not
held back by the order rule is forwarded on a broadcast bus with one valid
for each bank. A beat for one bank never blocks beats for others. Each entry
carries a flag that says it arrived before the block now in the splitter's
input register. When a new block enters that register, every entry then in
the buffer or being written into it gets the flag. Entries with the flag hold
back the dispatch of a block that uses their bank, and entries without it are
not forwarded to a bank that the waiting block uses. The flag is set from the
entries as they stand after the edge at which the block enters, including a
beat written from the port register at that edge. A beat taken at the edge at
which the BIST select rises is dropped as well. A credit pulse goes out
on ``fill_credit`` as each entry leaves. The link reset and the initial
credits follow the interface specification.

Reassembly (``ifu_reasm``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The window queue (32 entries) holds, in order, each window's first bank,
whether its second chunk is present, its first and last valid parcel, and the
block ID. The top keeps, for each bank, the count of slots written and not yet
read, from the banks' ``slot_written`` pulses, and the count of slots read
(the expected sequence tag). The in-order pointer issues the head window when
its banks have written slots and the return buffer has a free entry. It then
pulses ``slot_read`` to the pair's banks, pops the queue, and returns a slot
credit and a window credit to the splitter. Its loop stays within one cycle
because the next head and each bank's "has a slot" flag are registered. Even
banks drive the even bus and odd banks the odd bus, each an OR of four
banks' ``slot_rdata`` running east along the spine to one register at the
east end. Each bank's contribution is ANDed with a delayed copy of the read
that the top issued, so a bank whose clock is gated or whose register holds
old data cannot corrupt the bus. At the east end the parity, tag parity,
block ID and sequence tag are checked, and the halves are swapped when the
window starts on an odd bank. The return buffer has 8 entries, and the
pointer issues only when the windows in flight and in the buffer number fewer
than 8, which covers the loop from issue to a freed entry.

Control and status (``ifu_csr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave and its registers run on ``axi_clk``. The counters and the
first error run on ``core_clk`` and are read over the synchronous path. A
write of the start bit reaches the core domain as a one-core-cycle pulse.

Memory test control (``ifu_bist_ctl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer has the states idle, drain, settle, run, unsettle. In drain it
holds ``ftq_ready`` low and fill credits back, and waits until the splitter,
the fill buffer, the window queue, the return buffer and every slot count are
empty. Settle and unsettle each last 8 cycles with the BIST select high, so
the select has settled before the banks start and stays until after they
finish. Paths from the select register are timed as single-cycle paths in
``func`` mode all the same.

Clocks and reset (``ifu_clk_rst``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This unit holds the test clock mux, the AXI clock gate, one clock gate for
each partition, the reset synchronizer and the reset registers that feed each
partition. The AXI gate's enable is a flop that samples the inverse of
``clk_axi_en`` and is not reset, so ``axi_clk`` runs during reset and rises at
the edges named in the interface specification. A partition's gate is open
during reset and 2 cycles after, while anything is in flight for it
(requests from dispatch to ``slot_written`` at the top, fills from forward to
``fill_free`` at the top, slot reads from issue until the output register has
cleared, and the memory test), and for 3 cycles after the last of these.

Bank partition units
--------------------

- Request queue (``bank_reqq``): ``REQ_QUEUE_DEPTH`` (24) entries of row,
  block ID and sequence tag, in order, with a write count and an issue count.
- Port arbiter and data read (``bank_data``): the two 256x128 single-port
  macros, read together. A fill at the head of the fill queue issues once the
  issue count has reached its stamp, and then goes before any read. Otherwise
  the head request is read. The read data goes from the macro outputs through
  parity generation into the slot write.
- Fill path (``bank_fill``): a two-entry queue of row, data and stamp.
- Reassembly slice (``bank_slice``): six 32x46 two-port macros form 32 slots of
  276 bits, written and read in order, with both pointers kept here. The
  output register loads zero in a cycle without a read.
- Memory test (``bank_mbist``): March C- on all eight macros at the core clock,
  with a fail bit for each macro and a done bit. Reset and each start clear
  them to 0.

No macro is enabled in a cycle without an access.

Request queue depth
~~~~~~~~~~~~~~~~~~~

``REQ_QUEUE_DEPTH`` is 24. The sizing step swept the depths of the accepted
range and took the one whose partition came nearest to the planned size
(see Planned sizes below), so the depth is not a throughput requirement.
Traffic from the top's ports never needs it. A bank reads in every cycle
without a fill, and the splitter sends at most one request to a bank in a
cycle, so a bank's queue holds no more than about one request that came from
the ports. Only a stream of fills to a bank that is also read every cycle
makes its queue grow, and the top cannot send such a stream, because a beat
for a bank of the waiting block holds that block back. The testbench
confirms this (Verification, section Testbench runs).

Top internal interfaces
-----------------------

All signals below are on the core clock and registered at their source unless
marked. ``[8]`` means one per bank.

======================  ==============  ===========================================================
signal                  from, to        meaning
======================  ==============  ===========================================================
``blk_accept``          split, fill     ftq handshake in this cycle (not registered)
``blk_wait_mask[8]``    split, fill     banks of the block in the input register, while it waits
``fill_ahead_mask[8]``  fill, split     banks with a buffered beat that arrived before that block
``win_push[2]``         split, reasm    number of windows pushed (0 to 3)
``win_entry[3]``        split, reasm    20 bits each: first bank 3, second present 1, first parcel 5,
                                        last parcel 5, block ID 6
``win_pop``             reasm, split    one window credit
``slot_free[8]``        reasm, split    one slot credit of a bank
``*_busy[8]``           units, clk_rst  work in flight for a partition
``*_idle``              units, bist     the unit holds nothing
``bist_hold``           bist, split     keep ``ftq_ready`` low
``bist_fill_drop``      bist, fill      BIST select is high: drop beats, hold their credits
``bist_credit_hold``    bist, fill      return no credit
======================  ==============  ===========================================================

Planned sizes
-------------

The specification's estimate put the block at 178,000 cells: 20,000 for each
bank partition and 18,000 for the top's own logic. The design comes out far
smaller. Nothing was added to reach the estimate and nothing was removed to
stay under it. The figures below come from the sign-off run of
``make signoff`` of release 1.3, whose size check counts the synthesized cells of each
level (``build/signoff/ifu_bank`` and ``build/signoff/ifu_top``) and whose
SLVT share check counts the cells of the final databases, taps, buffers and
clock tree included.

==============================  =========  ================================  =================================
level                           plan       synthesized                       placed and routed
==============================  =========  ================================  =================================
bank partition                  20,000     4,123                             6,261
top's own logic                 18,000     25,053                            40,755
block, with eight partitions    178,000    58,037                            90,843
==============================  =========  ================================  =================================

The estimate was off for the partition because the bank's storage lies in
its eight macros, which count as eight cells. What remains is logic: the
24-entry request queue, the fill path, the slot control and the memory
test, with 1,349 registers in all. The top's own logic
is larger than planned, and most of it is the 8-entry return buffer of
512-bit windows and the qualified OR buses of the slot data, with
9,703 registers in all. Placement adds repair buffers,
tap cells, the clock tree, spare cells and, at the top, the spine's
long-wire buffers.
The outlines are derived from these sizes in Floorplan and budgets.
