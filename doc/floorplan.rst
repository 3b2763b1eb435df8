Floorplan and budgets
=====================

The block is a rectangle of 409.968 x 245.16 um, about 1.67 to 1, with the
eight bank partitions in two rows of four and the top's own logic in a spine
between the rows. Fetch blocks enter at the west end of the spine, fill beats
come down from the north edge to the middle of the spine, and windows leave at
the east end. All east-west nets of the top run in the spine, because the
partitions take M1 to M6 and M7 is vertical.

Sizes below come from the flow settings (``flow/ifu_bank/config.mk`` and
``flow/ifu_top/config.mk``) and from the runs named with them. Macro sizes,
cell sizes and track pitches are read from the kit's LEF files.

Cells and area
--------------

The partition was planned at 20,000 cells. Its first synthesis gave far
fewer, and the request queue depth was swept to see what it moves (synthesis
runs in ``build/h_bank/syn8``, ``syn16`` and ``syn24``):

=====================  =======  =========  ==========================  ==============
``REQ_QUEUE_DEPTH``    cells    flops      area with macros (um²)      worst slack
=====================  =======  =========  ==========================  ==============
8                      3,467    1,037      3,798                       +286 ps
16                     3,741    1,193      3,861                       +294 ps
24                     4,000    1,349      3,924                       +247 ps
=====================  =======  =========  ==========================  ==============

Eight entries move the cell area by about 63 um², less than one point of the
partition's utilization, so the depth stays at 16. The plan had estimated
1,550 flops. The routed partition holds 5,407 placed cells, taps and buffers
included, with 887 um² of standard-cell area (sign-off run
``build/so_bank_full``).

The top's own logic was planned at 18,000 cells. Its synthesis gives 24,826
cells and 9,695 flops, about 4,640 um², besides the eight partitions
(``make top-synth``). The flops are close to the plan's estimate of about
10,200. The placed cells take about a third of the spine's rows, so the
spine's height is still set by its wiring.

Partition outline
-----------------

=====  ===================  ================  =========================================
item   size (um)            area (um²)        derivation
=====  ===================  ================  =========================================
core   88.128 x 89.64       7,899.8           width from the macro row, height from the
                                              utilization
die    92.448 x 93.96       8,686.4           core plus 2.16 um on each side
=====  ===================  ================  =========================================

The core width holds the two data RAMs (16.72 um each) at its ends and, between
them, the six slot register files (6.08 um each, in back-to-back pairs 12.18 um
wide) with four gaps of at least two macro halos (4.32 um). That needs 87.3 um,
and 88.128 um is the next width on the site and M5 grids. The height then sets
the utilization: 3,422 um² of macros and about 870 um² of cells and taps in
88.128 x 89.64 um give 54%. The die height is an odd multiple of 1.08 um,
because a copy mirrored about the x axis must keep its rows and M4 tracks on
the top's grid. The routed partition measures 54.84% (cells, taps and macros,
4,332 of 7,900 um²) against the specification's 54%, with ``make bank-measure``
(``scripts/utilization.tcl``, limit one percentage point).

The partition is drawn with its spine-facing edge to the north. South-row
partitions are placed as drawn (``R0``) and north-row partitions mirrored
about the x axis (``MX``), so the pins of both rows lie at the same x.

Both macro types have all their pins on the left edge, on M4, and obstruct M1
to M4 only, so the partition routes over them on M5 and M6. The macros have a
2.16 um placement halo. The positions below and the pin spans after them are
those of the routed partition (``make bank-final``).

=================================  ===========  =================  ===============
macro                              orientation  x (um)             y (um)
=================================  ===========  =================  ===============
256x128, bytes 0 to 15             ``MY``       2.160 to 18.880    2.16 to 86.16
256x128, bytes 16 to 31            ``R0``       73.568 to 90.288   2.16 to 86.16
six 32x46, slot bits west to east  pairs of     23.382 to 68.990   71.28 to 88.08
                                   ``R0`` and
                                   ``MY``
=================================  ===========  =================  ===============

The data RAMs stand in the south corners with their pins facing the logic
between them. The slot row sits 3.72 um below the north core edge and
overlaps the data RAMs in y. Its four gaps are 4.53 um wide, and each carries
the pins of the register files beside it down to the logic.

All 587 partition pins are on the north edge, on M5. Each group lies above the
logic it serves:

===================================================  ====  ========================
group                                                pins  x on the die edge (um)
===================================================  ====  ========================
``fill_data[127:0]``                                 128   11.148 to 23.340
``slot_rdata[137:0]``                                138   23.436 to 41.196
requests, fill and slot control, memory test,        55    41.292 to 51.180
reset and scan
``clk``                                              1     46.236
``slot_rdata[275:138]``                              138   51.276 to 68.940
``fill_data[255:128]``                               128   69.036 to 81.228
===================================================  ====  ========================

The fill data groups use every second M5 track. The partition's supply pins
are its M6 straps.

Top outline
-----------

The die is 409.968 x 245.16 um, and the core lies 2.16 um inside it. Four
columns of 92.448 um partitions with 9.936 um channels take 399.6 um, and a
5.184 um margin on each side gives the width. Two rows of 93.96 um, the
48.6 um spine and a 4.32 um margin at the north and south edges give the
height. The channel width and the margins keep every partition's x on the M5
pitch and the site width, and its y on a multiple of 2.16 um.

=====  =====  ======  ====================  ===========
bank   row    column  die origin (um)       orientation
=====  =====  ======  ====================  ===========
1      south  0       (5.184, 4.32)         ``R0``
3      south  1       (107.568, 4.32)       ``R0``
5      south  2       (209.952, 4.32)       ``R0``
7      south  3       (312.336, 4.32)       ``R0``
0      north  0       (5.184, 146.88)       ``MX``
2      north  1       (107.568, 146.88)     ``MX``
4      north  2       (209.952, 146.88)     ``MX``
6      north  3       (312.336, 146.88)     ``MX``
=====  =====  ======  ====================  ===========

The spine runs from y = 98.28 to 146.88 um. Column ``k`` has its partitions'
clock pins at x = 51.420 + 102.384k um (51.420, 153.804, 256.188 and
358.572 um), on the spine's edges.

The placer puts the top's units along the spine as the data flows. Only the
return buffer, the east-end stages and the logic that serves them alone are
held to a region until the clock tree, a band from column 2 to the east end
that keeps 8.64 um clear of each spine edge. Left free, they spread over the
edges of columns 2 and 3, where the slot and fill data of banks 4 to 7 meet
their pins, and global routing overflowed there. The rows within 3.24 um of
the partitions' edges stay empty, where the pins' wires turn into the
spine.

===========================  ============  ==============
unit                         x span (um)   median x (um)
===========================  ============  ==============
window queue                 29 to 53      41
reassembly pointer           65 to 77      70
splitter                     57 to 206     72
memory test control          87 to 205     97
control and status           97 to 110     104
fill receive                 101 to 193    152
east end                     94 to 275     249
return buffer                223 to 391    325
===========================  ============  ==============

Each span holds the middle 80% of the unit's cells in the routed top.
Control and status sits under the AXI pins, and fill receive under the fill
pins.

Spine height
------------

The tracks come from the kit's technology LEF and the platform's track grid:

=====  ===============================================================  ==========
layer  pitch                                                            tracks/um
=====  ===============================================================  ==========
M2     0.036 um, 0.045 um next to the rails, 6 tracks a 0.27 um row      22.2
M4     0.048 um                                                         20.8
M6     0.064 um                                                         15.6
sum                                                                     58.7
=====  ===============================================================  ==========

The router keeps 75% of each layer (``ROUTING_LAYER_ADJUSTMENT`` 0.25), which
leaves 44.0 tracks for each micron of spine height.

The plan estimated at most 1,136 nets across a cut between columns. The first
placement, with a 37.8 um spine, crossed the cuts between columns 0 and 1, 1
and 2, and 2 and 3 with 1,438, 1,316 and 1,555 nets, and global routing
overflowed around the last cut, where the return buffer spreads over columns 2
and 3. The spine is sized from that measurement. With a quarter of the tracks
kept for detours, the peak needs 1,555 / (0.75 x 44.0) = 47.1 um, and the next
odd multiple of 1.08 um is 48.6 um.

===================  ==================  ==================  ==================
placement            columns 0 and 1     columns 1 and 2     columns 2 and 3
===================  ==================  ==================  ==================
first, 37.8 um       1,438               1,316               1,555
final, 48.6 um       1,312               1,138               1,570
===================  ==================  ==================  ==================

At the final placement the peak takes 73% of the adjusted tracks. Global
routing of the top ends with 40 gcell edges one track over the adjusted
capacity, all with free tracks, and the tightest area (x = 179 to 181 um, at
the spine's north edge) at 103% of what detailed routing can fill. Detailed
routing ends with no violation, and the layout sign-off of the top
(``build/signoff_top_layout``) finds no open and no short on 38,565 nets. The
trials behind the final placement are in the run record of the top's clock
tree, routing and layout sign-off.

The partition's own global route overflows in a similar way at the mouths of
the four gaps under the slot row: 171 gcell edges exceed the adjusted capacity
by 204 tracks, all with free tracks, and detailed routing ends with no
violation. Each inner gap carries the pins of two register files, about 208
wires, against about 160 tracks of M3 and M5 after the reserve. The gap width
follows from the die width, so this stays a listed miss. Runs and the attempts
that were not kept are in the run record of the partition's clock tree,
routing and views.

Top pins
--------

Pins on the west and east edges are on M4 and M6, and pins on the north and
south edges on M7, which passes over the partitions. The spans are those of
the routed top (``make top-final``).

=============  =====================================  =====  ======================================
edge           interface                              pins   span (um)
=============  =====================================  =====  ======================================
west           fetch target queue                     70     y = 98.316 to 146.832, the spine
east           decode window                          552    y = 98.316 to 137.868, the spine
north          fill link                              270    x = 181.008 to 215.440, over banks 2
                                                             and 4 and the channel between them
south          AXI4-Lite (106), memory test and       118    x = 90.640 to 114.576, around the
               test mode (12)                                channel between columns 0 and 1
south          scan chains of column ``k``            8 x 4  x = 45.456 + 102.4k to 57.360
                                                             + 102.4k, under bank 2k+1
south          ``tst_clk``, ``rst_n``,                4      x = 4.112 to 4.496, southwest corner
               ``clk_axi_en``, ``clk``
total                                                 1,046
=============  =====================================  =====  ======================================

The scan ports sit under their own column because the scan outputs are timed
in every mode, and from the east columns to the southwest corner they missed
their budget. The M7 power straps come in pairs every 10.8 um and take an
eighth of the M7 tracks, which leaves the rest to the fill, AXI and test wires
over the partitions.

Clock insertion
---------------

The core clock enters at the southwest corner. Its insertion to any register
must stay within the specification's 595 ps at SS with the 5% late derate. The
plan split it between the levels as follows, and the routed layouts measure:

=============================================  ===========  ============  ===================
share                                          plan, SS     with derate   measured, SS late
=============================================  ===========  ============  ===================
top, ``clk`` to the partition clock pins       300 ps       315 ps        334.1 to 337.0 ps
partition, clock pin to registers              250 ps       262.5 ps      201.5 ps (latest)
total, ``clk`` to the latest register          550 ps       577.5 ps      534.3 ps
=============================================  ===========  ============  ===================

The top's share is about 22 ps over its plan and the partition's about 61 ps
under, so the total stays 61 ps under the cap. The partition figure comes
from ``make bank-measure`` (``scripts/clock_insertion.tcl``) and the top
figures from ``make top-clock-tree`` (``scripts/top_clock_tree.tcl``), flat
over all eight partitions. The skew across partitions is 44.3 ps against a
limit of 100 ps. The tree itself is described in Clocking, reset and scan,
section Clock tree.

Static IR drop
--------------

The specification allows 3% per rail at 1.25 times full-load power. Static
drop is proportional to current, which makes the limit at full load 3% / 1.25
= 2.4%. The drops of the two levels add along the path from bump to cell, and
the limit is shared between them:

=========  ========  ======================================================  =============================
level      limit     path                                                    measured
=========  ========  ======================================================  =============================
top        1.6%      bumps, M9 and M8 straps, M7 straps down to the          1.309%
                     partitions' M6 pins
partition  0.8%      M6 straps to the M1 and M2 rails                        0.730% on VSS, 0.716% on VDD
total      2.4%                                                              2.039%
=========  ========  ======================================================  =============================

The top takes two thirds, because its straps carry the current of all eight
partitions and the spine. Bumps are on a 50 um pitch for each rail, VSS offset
by 25 um east and north of VDD, and feed the M9 straps under each bump pad.
The array starts 10 um above the die's south edge, so that both rails get
five rows of pads; with four rows of VSS pads the top read 1.70%. The drops
come from the whole sign-off runs ``build/signoff/ifu_bank`` and
``build/signoff/ifu_top``, with the workload's activity, and ``make ir-sum``
adds them.

Macro power
-----------

=====================  =====  =====  =============  =========  =========
macro                  per    in     each, at       per bank   in block
                       bank   block  full rate
=====================  =====  =====  =============  =========  =========
``fakeram_256x128``    2      16     1.5 mW         3.0 mW     24.0 mW
``fakeregfile_32x46``  6      48     0.4 mW         2.4 mW     19.2 mW
total                  8      64                    5.4 mW     43.2 mW
=====================  =====  =====  =============  =========  =========

These figures are estimates, taken from the customer's requirements, and the
sign-off configuration uses them for the IR-drop check. The kit's macro
Liberty is an abstract model with a typical view only (0.7 V, 25 C). At full
load a bank reads its data macros in about a quarter of the cycles and writes
a fill in about one cycle in eight, so the full-rate figure is an upper bound.
Standard-cell power at idle, partial and full load is in the run record of the
workload power, scan shift and IR-drop sum.

Latency and wires
-----------------

The specification's pipeline (section Pipeline) gives the first window at
edge 12. This table places each register of the path.

=====  ==============================  ===================================
edge   register                        place
=====  ==============================  ===================================
0      splitter input                  spine, west end
1      splitter register               spine, west end
2      bank column register            spine, at each column
3      request queue                   partition, port registers
4      data macro read                 partition, south corners
5      slot write                      partition, slot row
6      ``slot_written`` at the top     spine, pointer
7      pointer issue                   spine, west end
8      ``slot_read`` in the partition  partition, port registers
9      slot macro read                 partition, slot row
10     partition output register       partition, port registers
11     east-end register               spine, columns 2 and 3
12     checks, swap, return buffer     spine, columns 2 and 3
=====  ==============================  ===================================

The longest wires run from the splitter and the pointer at the west end to
column 3, and from bank 0's output register along the OR chain to the east-end
register. The worst setup slack at SS in the top's layout sign-off is
+12.6 ps, on a fetch port input into the splitter. Between registers, with the
partitions flat, it is +103.2 ps (``make top-flat``).
