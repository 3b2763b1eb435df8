Subject: [PATCH 3/3] Partition: take a memory test start only in the select and between tests

The partition's memory test restarts its March C- sweep on every bist_start
pulse: the address and element go back to 0 and the fail bits and done are
cleared. The top sends one start per test, but a second pulse during a
sweep, from a start that the top's control takes twice or from a fault on
the wire, would post a shortened test whose fail bits miss every macro not
yet swept. A pulse outside the BIST select would sweep the macros while
requests and fills still use them. The start register now takes bist_start
only while bist_mode is high and no sweep runs.

In the layout the start register's D input goes through three spare cells
of the nearest cluster: a NAND2 of the old D input and the select's input
buffer, an INV of the running flop's inverted output, and a NOR2 of the two.
The start's port budget is 250 ps of the 1.11 ns core period, so the path
has room for them.
---
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -325,7 +325,7 @@
 ``slot_read``      in     1     read the oldest slot
 ``slot_rdata``     out    276   the slot read two cycles after ``slot_read``, zero otherwise
 ``bist_mode``      in     1     BIST select: the macros belong to the memory test
-``bist_start``     in     1     pulse while ``bist_mode`` is high
+``bist_start``     in     1     pulse while ``bist_mode`` is high; ignored outside it and during a test
 ``bist_done``      out    1     high from the end of a test until the next start, 0 after reset
 ``bist_fail``      out    8     fail of each macro in the last test, 0 after reset
 =================  =====  ====  ===================================================
@@ -359,4 +359,7 @@
 
 A fill sampled at the same edge as a request is ordered after it. The BIST
 select must be stable for 8 cycles before ``bist_start`` and while the test
-runs, and every queue and slot must be empty when it rises.
+runs, and every queue and slot must be empty when it rises. From revision 1 a
+partition takes ``bist_start`` only while ``bist_mode`` is high and its own
+test is not running, so a start outside the select or during a test is
+ignored.
--- a/rtl/bank/bank_mbist.sv
+++ b/rtl/bank/bank_mbist.sv
@@ -6,6 +6,7 @@
   input  logic                  clk,
   input  logic                  rst,
   input  logic                  tst_scan_en,
+  input  logic                  bist_mode,
   input  logic                  bist_start,
   output logic                  bist_done,
   output logic [7:0]            bist_fail,
@@ -60,11 +61,13 @@
     reset <= rst;
 
   // Start register
+  // A start is taken only while the select is high and no sweep runs, so
+  // that a second start cannot restart a test halfway and post its part.
   always_ff @(posedge unit_clk) begin
     if (reset)
       start_request <= 1'b0;
     else
-      start_request <= bist_start;
+      start_request <= bist_start & bist_mode & ~running;
   end
 
   // March C- elements
--- a/rtl/bank/ifu_bank.sv
+++ b/rtl/bank/ifu_bank.sv
@@ -161,6 +161,7 @@
     .clk             (clk),
     .rst             (rst),
     .tst_scan_en     (tst_scan_en),
+    .bist_mode       (bist_mode),
     .bist_start      (bist_start),
     .bist_done       (bist_done),
     .bist_fail       (bist_fail),
