Subject: [PATCH 2/3] Register block: a memory test start needs the mask's strobe

A write of 1 to BIST_CTRL[31] starts a test of the banks in the mask that
the same write gives. Firmware that stores the start bit with a byte write
(strobe 0b1000) leaves the mask register as it was, and the test then runs
on the banks of an earlier mask, while the status reports it as the test
that was asked for. The start request now also needs axi_wstrb[0], so a
start always comes with its own mask.

In the layout the start request's flop takes its D input through two spare
cells of the nearest cluster, a NAND2 and an INV, with the byte strobe's
input buffer as the second input. Both inputs reach the flop on the AXI
clock, whose period is 2.22 ns against the ports' 800 ps input budget, so
the two cells fit in the slack that the path already has.
---
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -254,7 +254,8 @@
 test in one of two ways:
 
 - software writes ``BIST_CTRL`` with the bank mask in bits ``[7:0]`` and 1 in
-  bit 31, which starts a test of the banks in that mask,
+  bit 31, in one write with the strobes of bytes 0 and 3, which starts a test
+  of the banks in that mask,
 - a tester raises ``tst_bist_start``, which starts a test of all eight banks.
 
 A start is taken only when no test is pending or running, so one that comes
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -183,7 +183,7 @@
 offset     name               access  fields
 =========  =================  ======  ==========================================================
 ``0x000``  ``ID``             RO      ``0x4D570101``: ``[31:8]`` design and version ``0x4D5701``, ``[7:0]`` metal revision (1)
-``0x004``  ``BIST_CTRL``      RW      ``[7:0]`` bank mask (reset ``0xFF``); bit ``[31]`` start, write 1, reads 0
+``0x004``  ``BIST_CTRL``      RW      ``[7:0]`` bank mask (reset ``0xFF``); bit ``[31]`` start, write 1 with the mask, reads 0
 ``0x008``  ``STATUS``         RO/W1C  ``[0]`` BIST busy (RO), ``[1]`` BIST done (RO), ``[2]`` cache contents lost (W1C),
                                       ``[3]`` parity error seen (W1C, clears ``ERR_INFO`` too)
 ``0x00C``  ``BIST_BANKFAIL``  RO      ``[7:0]`` fail of each bank in the last test (0 for banks outside its mask)
@@ -213,9 +213,12 @@
 Within a bank's byte lane of ``BIST_FAIL``, bit 0 is the first 256x128 macro
 (bytes 0 to 15 of each row), bit 1 the second, and bits 2 to 7 the six 32x46
 macros. A write of 1 to bit 31 of ``BIST_CTRL`` starts a memory test of the
-banks in the mask that the same write gives. A start with a mask of 0 drains
-the block and posts done with no bank tested, and leaves ``STATUS[2]`` as it
-was.
+banks in the mask that the same write gives. The write must have the strobes
+of bytes 0 and 3. Without the strobe of byte 0 the start bit is ignored, so a
+test never runs on the mask of an earlier write (revision 1; revision 0
+started a test of the banks of the mask already held). A start with a mask of
+0 drains the block and posts done with no bank tested, and leaves
+``STATUS[2]`` as it was.
 
 A window has a check error when a 32-bit word fails its parity, the slot's tag
 parity fails, or the slot's block ID or sequence tag differs from the one
--- a/rtl/top/ifu_csr.sv
+++ b/rtl/top/ifu_csr.sv
@@ -167,6 +167,8 @@
   assign csr_bist_mask = bist_mask;
 
   // Raise the start and W1C requests for one AXI cycle
+  // A start needs the strobe of the mask's byte as well, so that a write of
+  // byte 3 alone cannot start a test of the banks of an older mask.
   always_ff @(posedge axi_clk) begin
     if (rst) begin
       start_request       <= 1'b0;
@@ -174,7 +176,8 @@
       error_clear_request <= 1'b0;
     end
     else begin
-      start_request       <= write_fire & (write_word == BIST_CTRL_WORD) & axi_wstrb[3] & axi_wdata[31];
+      start_request       <= write_fire & (write_word == BIST_CTRL_WORD) & axi_wstrb[3] & axi_wdata[31]
+                           & axi_wstrb[0];
       lost_clear_request  <= write_fire & (write_word == STATUS_WORD) & axi_wstrb[0] & axi_wdata[2];
       error_clear_request <= write_fire & (write_word == STATUS_WORD) & axi_wstrb[0] & axi_wdata[3];
     end
