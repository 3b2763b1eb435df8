Interface specification
=======================

Moneywort-IFU takes fetch blocks from the fetch target queue, reads the
32-byte chunks that each block covers from an eight-bank, 64 KB, 4-way
instruction cache, and returns them to decode in order as 64-byte windows.
This page gives everything that can be seen at the ports and registers of the
top level, ``ifu_top``, and of the hardened bank partition, ``ifu_bank``. It is
written so that a testbench and a reference model can be built from it alone.

All signals are active high unless the name ends in ``_n``. Every transfer
happens at a rising edge of ``clk`` at which both sides of the handshake are
high. "Cycle" means one period of the core clock (1.111 ns).

Addresses and cache organisation
--------------------------------

The cache holds 256 sets of 4 ways of 64-byte lines. For a byte address ``A``:

============  ==========================================================
bits          meaning
============  ==========================================================
``A[4:0]``    byte within a 32-byte chunk
``A[5]``      half of the 64-byte line
``A[7:5]``    bank (``b``)
``A[13:6]``   set
``A[13:8]``   set within the bank
============  ==========================================================

Each bank holds 256 rows of 32 bytes. The row of a chunk in its bank is
``{way[1:0], A[13:8]}``. Bits ``A[47:14]`` are the tag, which this block never
sees: hit or miss is decided ahead of it, and the fetch target queue gives the
way of every line.

Fetch block input (``ftq_``)
----------------------------

================  =====  ====  ====================================================
port              dir    bits  meaning
================  =====  ====  ====================================================
``ftq_valid``     in     1     a block is offered
``ftq_ready``     out    1     the block is taken at this edge if ``ftq_valid`` is high
``ftq_start``     in     48    address of the block's first byte
``ftq_len``       in     8     length in bytes, 1 to 128
``ftq_hit_way``   in     6     way of line ``j`` in bits ``[2j+1:2j]``, ``j`` = 0 to 2
``ftq_block_id``  in     6     tag returned with every window of the block
================  =====  ====  ====================================================

The block covers bytes ``S = ftq_start`` to ``E = S + ftq_len - 1``. Addresses
wrap modulo 2^48, so a block may run past the top of the address space and go
on at address 0. Its chunks are ``C(i) = S[47:5] + i`` for ``i = 0 .. n-1``,
where ``n = E[47:5] - S[47:5] + 1`` (1 to 5).
Chunk ``i`` is read from bank ``C(i)[2:0]`` at row
``{w, C(i)[8:3]}``, where ``w`` is the way of its line ``j = C(i)[42:1] -
S[47:6]`` (0 to 2). ``C(i)`` is the 43-bit chunk index, address bits ``[47:5]``. Because consecutive chunks lie in consecutive banks, the
chunks of one block always use distinct banks.

``ftq_ready`` is low during reset and while a memory test is pending or
running. It can fall for any number of cycles when queues or buffers are full.
An offer that has not been taken may change or be withdrawn. A length of 0 or
above 128 is not allowed. The block has no check for it.

Decode window output (``dec_``)
-------------------------------

=====================  =====  ====  ===============================================
port                   dir    bits  meaning
=====================  =====  ====  ===============================================
``dec_valid``          out    1     a window is offered
``dec_ready``          in     1     decode takes the window at this edge
``dec_data``           out    512   chunk ``2k`` in bits ``[255:0]``, chunk ``2k+1`` in ``[511:256]``
``dec_parcel_valid``   out    32    bit ``p`` marks bytes ``2p`` and ``2p+1`` of the window
``dec_block_id``       out    6     ``ftq_block_id`` of the block
=====================  =====  ====  ===============================================

Block ``B`` with ``n`` chunks gives ``ceil(n/2)`` windows, ``k = 0 ..``, in
order. Window ``k`` holds chunks ``2k`` and ``2k+1`` of the block, so it starts
at address ``W = (S[47:5] + 2k) << 5``. When chunk ``2k+1`` does not exist,
``dec_data[511:256]`` is zero. Byte ``x`` of ``dec_data`` is the cache's byte at
address ``W + x``. Parcel ``p`` is valid when bytes ``W+2p`` or ``W+2p+1`` lie in
``[S, E]``.

Windows leave in the order in which their blocks were accepted. Once
``dec_valid`` is high, the window and ``dec_valid`` stay unchanged until
``dec_ready`` is high at an edge. ``dec_ready`` may be low for any number of
cycles without loss. With ``dec_ready`` held high and no two chunks in flight
for one bank, the block delivers one window per cycle. When the banks of a
block are idle, ``dec_valid`` shows its first window exactly 12 edges after
the edge that accepted the block (the latency table in the specification).
The latency target allows 16 at most.

Fill link from L2 (``fill_``)
-----------------------------

=================  =====  ====  ===================================================
port               dir    bits  meaning
=================  =====  ====  ===================================================
``fill_valid``     in     1     a beat is sent; there is no ready
``fill_data``      in     256   32 bytes of one chunk
``fill_bank``      in     3     bank, address bits ``[7:5]``
``fill_set``       in     6     set within the bank, address bits ``[13:8]``
``fill_way``       in     2     way
``fill_credit``    out    1     one credit for one beat, as a one-cycle pulse
``fill_link_rst``  out    1     the link is in reset: L2 clears its credit count and sends nothing
=================  =====  ====  ===================================================

A beat writes row ``{fill_way, fill_set}`` of bank ``fill_bank``. The fill
buffer holds 8 beats. L2 may send a beat only while it holds a credit, and
spends one credit for each beat. ``fill_link_rst`` is high from the first edge
of the internal reset until 4 cycles after it ends. In the 8 cycles after
``fill_link_rst`` falls, the block returns 8 credits, one pulse a cycle. A
memory test taken during these cycles holds the rest back until it ends. Beats
that arrive while ``fill_link_rst`` is high are dropped and earn no credit.
After that, one credit is returned for every beat that leaves the buffer.
The credits of beats that arrive during a memory test are held back until the
test ends (see below).

Order of fills and reads
~~~~~~~~~~~~~~~~~~~~~~~~

Fills and reads of one row are ordered by the edge at which each was accepted
at its port. A chunk read returns the data written by every beat to that row
that was accepted at an earlier edge than its block, and by none that was
accepted at the same edge or later. A block and a beat accepted at the same
edge are thus ordered block first. Two beats to one row take effect in the
order in which they arrived.

Inside the block this holds as follows. A beat that arrived before the block
waiting in the splitter's input register holds that block back until it has
been forwarded to its bank, and a beat that arrived after it is not forwarded
to a bank of that block until the block has been dispatched. At the bank, a
fill is stamped with the count of reads already queued, issues once all of
them have issued, and then goes ahead of younger reads, so its wait is bounded
by the request queue's depth. Reads in one bank issue in their order of
arrival. Reads in different banks are independent.

Control and status (``axi_``)
-----------------------------

The slave is AXI4-Lite with a 12-bit address and 32-bit data. It runs on
``axi_clk``, which rises at every core-clock edge at which ``clk_axi_en`` was
high in the preceding cycle. ``clk_axi_en`` is the phase of the core's clock
unit and must alternate every cycle. The master's clock enable is
``clk_axi_en`` itself, so both sides see the same edges. Every AXI input is
sampled and every AXI output changes only at those edges, except that the
readys and valids fall at the core edge at which the internal reset begins
(section Clocks and reset).

=================  =====  ====  ===================================================
port               dir    bits  meaning
=================  =====  ====  ===================================================
``axi_awvalid``    in     1
``axi_awready``    out    1
``axi_awaddr``     in     12    byte address, bits ``[1:0]`` ignored
``axi_wvalid``     in     1
``axi_wready``     out    1
``axi_wdata``      in     32
``axi_wstrb``      in     4     byte strobes
``axi_bvalid``     out    1
``axi_bready``     in     1
``axi_bresp``      out    2     ``00`` OKAY, ``10`` SLVERR for an unmapped address
``axi_arvalid``    in     1
``axi_arready``    out    1
``axi_araddr``     in     12
``axi_rvalid``     out    1
``axi_rready``     in     1
``axi_rdata``      out    32
``axi_rresp``      out    2     as ``axi_bresp``
=================  =====  ====  ===================================================

A write takes effect when both its address and its data have been accepted.
``axi_awready`` and ``axi_wready`` rise together, for one AXI cycle, once both
``axi_awvalid`` and ``axi_wvalid`` are high and no write response is waiting.
Once the slave is out of reset, ``axi_arready`` is high while no read response
is waiting. A response stays valid until its ready is high. One write and one
read can be in progress at once and do not affect each other, except through
the registers. A read accepted at the same edge as a write to its register
returns the value from before the write. Protection bits are not used, so the
slave has no ``prot`` ports. Bytes whose strobe is low are left unchanged.

Registers
~~~~~~~~~

=========  =================  ======  ==========================================================
offset     name               access  fields
=========  =================  ======  ==========================================================
``0x000``  ``ID``             RO      ``0x4D570100``: ``[31:8]`` design and version ``0x4D5701``, ``[7:0]`` metal revision (0)
``0x004``  ``BIST_CTRL``      RW      ``[7:0]`` bank mask (reset ``0xFF``); bit ``[31]`` start, write 1, reads 0
``0x008``  ``STATUS``         RO/W1C  ``[0]`` BIST busy (RO), ``[1]`` BIST done (RO), ``[2]`` cache contents lost (W1C),
                                      ``[3]`` parity error seen (W1C, clears ``ERR_INFO`` too)
``0x00C``  ``BIST_BANKFAIL``  RO      ``[7:0]`` fail of each bank in the last test (0 for banks outside its mask)
``0x010``  ``BIST_FAIL_LO``   RO      fail bit of each macro, bank 0 in ``[7:0]`` to bank 3 in ``[31:24]``
``0x014``  ``BIST_FAIL_HI``   RO      banks 4 to 7
``0x018``  ``ERR_INFO``       RO      ``[31]`` valid, ``[10:8]`` bank, ``[4:0]`` slot of the first error
``0x020``  ``WINDOWS``        RO      windows delivered to decode, 32 bits, wraps
``0x024``  ``BLOCKS``         RO      fetch blocks accepted
``0x028``  ``FILLS``          RO      fill beats written into the cache
``0x02C``  ``ERRORS``         RO      windows with a check error
=========  =================  ======  ==========================================================

The metal revision in ``ID[7:0]`` is 0 in the base layout. Each of its bits
is wired to one cell of a tie-high and tie-low pair that stands beside the
read logic, so a revision made in the metal layers alone can change the field
without new base layers. Software should identify the design by ``ID[31:8]``
and read ``ID[7:0]`` as the revision.

Any other offset reads zero with SLVERR, and a write there has no effect and
answers SLVERR. Counters count on the core clock, so every event is counted
exactly. A read returns the count of the events at every edge up to and
including the edge before the AXI edge that accepted the read. A fill beat is
counted at the edge at which the fill buffer forwards it to its bank, at the
earliest the edge after the one that accepted it. Apart from ``ID`` and the
bank mask, every field resets to 0, and bits without a field read 0.
Within a bank's byte lane of ``BIST_FAIL``, bit 0 is the first 256x128 macro
(bytes 0 to 15 of each row), bit 1 the second, and bits 2 to 7 the six 32x46
macros. A write of 1 to bit 31 of ``BIST_CTRL`` starts a memory test of the
banks in the mask that the same write gives. A start with a mask of 0 drains
the block and posts done with no bank tested, and leaves ``STATUS[2]`` as it
was.

A window has a check error when a 32-bit word fails its parity, the slot's tag
parity fails, or the slot's block ID or sequence tag differs from the one
expected. The window is delivered all the same. ``ERR_INFO`` keeps the first
such error until ``STATUS[3]`` is cleared. When both chunks of one window fail,
the one in ``dec_data[255:0]`` is recorded.

Test and memory test (``tst_``)
-------------------------------

==================  =====  ====  ==================================================
port                dir    bits  meaning
==================  =====  ====  ==================================================
``tst_clk``         in     1     test clock, 100 MHz, asynchronous
``tst_mode``        in     1     1 selects the test clock
``tst_scan_en``     in     1     1 shifts the scan chains and opens every clock gate
``tst_scan_in``     in     16    chain inputs
``tst_scan_out``    out    16    chain outputs
``tst_bist_start``  in     1     asynchronous; a rising edge starts a test of all banks
``tst_bist_done``   out    1     high once a test has ended, until the next starts
``tst_bist_fail``   out    8     fail of each bank in the last test, valid with done
==================  =====  ====  ==================================================

A memory test can be started from ``BIST_CTRL`` or from ``tst_bist_start``,
which is synchronised and then edge-detected. Each level of ``tst_bist_start``
must last at least one ``tst_clk`` period, and a level that is high when
``rst_n`` rises starts nothing, whenever it rose. A start is taken only when no
test is pending or running, and one that comes during a test is ignored. A
start written to ``BIST_CTRL`` is taken at the core edge after the AXI edge
that accepts the write, and one on ``tst_bist_start`` at the second core edge
after the first that samples it high. When both sources start in the same
cycle, the test covers the union of their banks.

From the cycle after a start is taken, ``ftq_ready`` and ``tst_bist_done`` are
low. From the cycle after that, no fill credit is returned until the test
ends. The block waits until every queue, buffer and slot is empty, and decode
must take the remaining windows for this to happen. The BIST select then rises
to the chosen banks (to none for a mask of 0), and the banks start 8 cycles
later, so that the select has settled at every macro. Each bank runs March C-
on its eight macros. When all chosen banks are done, the select falls 8 cycles
later, and the results are posted: ``STATUS[1]``, ``tst_bist_done``, the fail
bits, and ``STATUS[2]``, which says that the cache contents are lost. The core
must then invalidate every line. A clear of ``STATUS[2]`` accepted at the edge
at which ``tst_bist_done`` rises clears the new flag too, and one accepted
earlier leaves it set. Every beat that arrives from the edge at which the
select rises to the edge at which ``tst_bist_done`` rises, both included, is
dropped without any macro access, whatever its bank and also for a mask of 0.
Its credit is returned after the test. Because of that, a line with any beat
sent before ``tst_bist_done`` rose must be refilled.

Clocks and reset
----------------

==============  =====  ====  ======================================================
port            dir    bits  meaning
==============  =====  ====  ======================================================
``clk``         in     1     core clock, 0.9 GHz
``clk_axi_en``  in     1     AXI clock phase, alternating, high before each AXI edge
``rst_n``       in     1     asynchronous reset, active low
==============  =====  ====  ======================================================

``rst_n`` must be held low for at least 16 cycles of ``clk`` with
``clk_axi_en`` toggling. It is synchronised to the core clock by two flops and
then acts synchronously, so the block leaves reset 2 or 3 cycles after
``rst_n`` rises. The core and AXI domains share this one reset, and the AXI
domain cannot be reset alone. During reset ``ftq_ready``, ``dec_valid``,
``fill_credit``, ``axi_awready``, ``axi_wready``, ``axi_arready``,
``axi_bvalid`` and ``axi_rvalid`` are low, ``fill_link_rst`` is high, and
``fill_valid`` and every AXI input are ignored. After reset every queue,
buffer, counter and register is empty or at its reset value, the cache
contents are whatever they were, and ``tst_bist_done`` and ``tst_bist_fail``
are 0. The AXI slave's registers leave reset at the first ``axi_clk`` edge after
the internal reset falls, and ``axi_arready`` rises there. A read offered in the
first cycle after reset is therefore taken one AXI cycle later than at other
times, and a write is taken as at any other time. A reset in the middle of
traffic loses every block and beat in flight. L2 must then treat the link as
new, which ``fill_link_rst`` tells it.

Bank partition ``ifu_bank``
---------------------------

The partition is placed eight times. All its ports are registered on both
sides: inputs are captured by a flop inside the partition in the cycle after
the top launches them, and outputs come straight from flops.

=================  =====  ====  ===================================================
port               dir    bits  meaning
=================  =====  ====  ===================================================
``clk``            in     1     the partition's gated core clock (test clock in scan shift)
``rst``            in     1     synchronous reset, active high, at least 4 cycles
``tst_scan_en``    in     1     shifts the chains and opens every clock gate
``tst_scan_in``    in     4
``tst_scan_out``   out    4
``req_valid``      in     1     a chunk read
``req_row``        in     8     ``{way, set}``
``req_block_id``   in     6
``req_seq``        in     5     the slot that the chunk will take
``req_free``       out    1     pulse: a request left the queue (one credit)
``fill_valid``     in     1     a fill beat
``fill_row``       in     8
``fill_data``      in     256
``fill_free``      out    1     pulse: a fill was written (one credit of two)
``slot_written``   out    1     pulse: a chunk was written into the next slot
``slot_read``      in     1     read the oldest slot
``slot_rdata``     out    276   the slot read two cycles after ``slot_read``, zero otherwise
``bist_mode``      in     1     BIST select: the macros belong to the memory test
``bist_start``     in     1     pulse while ``bist_mode`` is high
``bist_done``      out    1     high from the end of a test until the next start, 0 after reset
``bist_fail``      out    8     fail of each macro in the last test, 0 after reset
=================  =====  ====  ===================================================

A request sampled at edge ``N`` is read at edge ``N+1`` at the earliest, and
written into the next slot at edge ``N+2``, when ``slot_written`` rises for one
cycle. ``req_free`` pulses in the cycle after the request's macro read. A
``slot_read`` sampled at edge ``M`` gives the slot on ``slot_rdata`` after edge
``M+2`` for one cycle. The top may hold at most ``REQ_QUEUE_DEPTH`` requests
(24) and 2 fills in a partition, and may read only written slots.

A partition reads a request in every cycle without a fill, and the top sends
it at most one request a cycle, so the queue holds little in normal
operation. A fill written to the macros costs one read cycle, and a fill
stamped behind queued requests waits for them, so the queue grows only while
fills keep arriving and a request comes every cycle. Traffic at the top's
ports never brings a queue past about one request, because a beat for a bank
of the waiting block holds that block back. The depth of 24 is the sizing
step's choice, nearest to the planned partition size, and the credits
above bound the queue in every case.

=============  ==============================================================
slot bits      meaning
=============  ==============================================================
``[255:0]``    chunk data, byte ``x`` in bits ``[8x+7:8x]``
``[263:256]``  even parity of data word ``w`` (bits ``[32w+31:32w]``) in bit ``256+w``
``[269:264]``  block ID
``[274:270]``  sequence tag
``[275]``      even parity of bits ``[274:264]``
=============  ==============================================================

A fill sampled at the same edge as a request is ordered after it. The BIST
select must be stable for 8 cycles before ``bist_start`` and while the test
runs, and every queue and slot must be empty when it rises.
