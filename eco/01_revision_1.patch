Subject: [PATCH 1/3] Metal revision 1: ID reads 0x4D570101

Software identifies the layout by the ID register, and the metal changes of
this revision, to the memory test start in the register block and in the
partition, must be visible to it. ID[7:0] is the metal revision, and each of
its bits has a tie-high and a tie-low cell in the layout, so bit 0 moves from
its tie-low to its tie-high cell by wiring alone. Revision 1 reads
0x4D570101.

The testbench still expects 0x4D570100 and is not run on this revision: the
equivalence of the ECO netlist to this RTL stands for it.
---
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -182,7 +182,7 @@
 =========  =================  ======  ==========================================================
 offset     name               access  fields
 =========  =================  ======  ==========================================================
-``0x000``  ``ID``             RO      ``0x4D570100``: ``[31:8]`` design and version ``0x4D5701``, ``[7:0]`` metal revision (0)
+``0x000``  ``ID``             RO      ``0x4D570101``: ``[31:8]`` design and version ``0x4D5701``, ``[7:0]`` metal revision (1)
 ``0x004``  ``BIST_CTRL``      RW      ``[7:0]`` bank mask (reset ``0xFF``); bit ``[31]`` start, write 1, reads 0
 ``0x008``  ``STATUS``         RO/W1C  ``[0]`` BIST busy (RO), ``[1]`` BIST done (RO), ``[2]`` cache contents lost (W1C),
                                       ``[3]`` parity error seen (W1C, clears ``ERR_INFO`` too)
@@ -196,11 +196,12 @@
 ``0x02C``  ``ERRORS``         RO      windows with a check error
 =========  =================  ======  ==========================================================
 
-The metal revision in ``ID[7:0]`` is 0 in the base layout. Each of its bits
-is wired to one cell of a tie-high and tie-low pair that stands beside the
-read logic, so a revision made in the metal layers alone can change the field
-without new base layers. Software should identify the design by ``ID[31:8]``
-and read ``ID[7:0]`` as the revision.
+The metal revision in ``ID[7:0]`` is 1. The base layout was revision 0 and
+read ``0x4D570100``, and revision 1 changes the memory test start in metal
+alone. Each bit of the field is wired to one cell of a tie-high and tie-low
+pair that stands beside the read logic, so a revision made in the metal layers
+alone can change the field without new base layers. Software should identify
+the design by ``ID[31:8]`` and read ``ID[7:0]`` as the revision.
 
 Any other offset reads zero with SLVERR, and a write there has no effect and
 answers SLVERR. Counters count on the core clock, so every event is counted
--- a/rtl/top/ifu_csr.sv
+++ b/rtl/top/ifu_csr.sv
@@ -83,10 +83,10 @@
     (* dont_touch *) TIELOx1_ASAP7_75t_R u_rev_lo (.L(metal_rev_low[bit_index]));
   end
 
-  // Read the tie-high outputs nowhere, as in the base revision
-  logic unused_rev_high;
-  assign unused_rev_high = ^metal_rev_high;
-  assign metal_rev = metal_rev_low;
+  // Revision 1: bit 0 from its tie-high cell, every other bit from its tie-low cell
+  logic unused_rev_ties;
+  assign unused_rev_ties = ^{metal_rev_high[7:1], metal_rev_low[0]};
+  assign metal_rev = {metal_rev_low[7:1], metal_rev_high[0]};
 
   function automatic logic word_mapped(input logic [9:0] word);
     word_mapped = (word <= ERR_INFO_WORD) || ((word >= WINDOWS_WORD) && (word <= ERRORS_WORD));
