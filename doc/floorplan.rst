Floorplan and budgets
=====================

The block is a rectangle of 470.016 x 237.6 um (111,676 um²), 1.98 to 1,
with the eight bank partitions in two rows of four and the top's own logic
in a spine between the rows and in a west end and an east end beside the
columns. Fetch blocks enter at the west end, fill beats come down from the
north edge to fill receive over columns 1 and 2, and windows leave at the
east end. All east-west nets of the top run in the spine, because the partitions take M1 to M6 and M7 is vertical.

Sizes below come from the flow settings (``flow/ifu_bank/config.mk`` and
``flow/ifu_top/config.mk``), the macro and pin placement scripts
(``flow/scripts/macro_place.tcl``, ``pins.tcl`` and ``top_macro_place.tcl``)
and the runs named with them. Macro sizes, cell sizes and track pitches are
read from the kit's LEF files. Figures of the final layouts on this page are
those of the release 1.4 run of ``make signoff`` (build ``c20``, commit
b97a29d) unless the text names another run. Sections Congestion, Clock
insertion and Static IR drop give those of the release 1.6 run (build
``c30``, commit 59d436a). The figures of the latest release's run are given
in Release figures.

Cells and area
--------------

The cell counts of both levels against the plan are given in the
specification, section Planned sizes. The partition was planned at 20,000
cells, and its first synthesis gave far fewer, so the request queue depth was
swept to see what it moves (synthesis runs in ``build/h_bank/syn8``,
``syn16`` and ``syn24``):

=====================  =======  =========  ==========================  ==============
``REQ_QUEUE_DEPTH``    cells    flops      area with macros (um²)      worst slack
=====================  =======  =========  ==========================  ==============
8                      3,467    1,037      3,798                       +286 ps
16                     3,741    1,193      3,861                       +294 ps
24                     4,000    1,349      3,924                       +247 ps
=====================  =======  =========  ==========================  ==============

The depth of 24 comes nearest to the planned size, so it was taken. Eight
entries move the cell area by about 63 um², less than one point of the
partition's utilization. In the release 1.4 run the routed partition holds
6,261 cells, taps, buffers and spares included, with
1,022.2 um² of standard-cell area. The routed top holds
39,209 cells of its own with
6,777.2 um². These cells take about a quarter of the
rows of the spine and the ends, so the spine's height is set by its wiring,
not by its cells.

Partition outline
-----------------

=====  ===================  ================  =========================================
item   size (um)            area (um²)        derivation
=====  ===================  ================  =========================================
core   92.016 x 89.64       8,248.3           width from the utilization, height from
                                              the data RAMs and the slot row
die    96.336 x 93.96       9,051.7           core plus 2.16 um on each side
=====  ===================  ================  =========================================

The height is set by the macros. The two data RAMs are 84 um tall, and the
slot register file row above the logic between them must fit under the north
edge, which gives a core of 89.64 um. The die height is an odd multiple of
1.08 um, because a copy mirrored about the x axis must keep its rows and M4
tracks on the top's grid.

The width is set by the specification's utilization of 54%, within one
percentage point, measured when the partition is placed. The macros' outlines
(3,422 um²) and the placed cells, taps and spares fill
53.24% of a 92.016 um core at placement and
54.16% once routed in the release 1.4 run (Release figures, section Area,
cells and placement). One more site step (92.448 um)
gave 52.8% at placement, and the floorplan check of that run failed, so the
core cannot be wider. A narrower core would take the channels below the
width that the register file pins need. The die width, 96.336 um, is a
multiple of the site width and the M5 pitch. The partition meets the die
area goal of 9,100 um² set at RTL freeze.

The specification asks for a partition outline near square, and ``make
check-floorplan`` holds the partition's die to an aspect ratio of at most
1.10 to 1. A partition 1.10 times as wide as it is tall (103.4 um) would
make the top, with its three channels and two ends, 498.1 um wide, which is
2.10 times its height and the edge of the top's band (see Top outline). The
die of 96.336 x 93.96 um is 1.03 to 1.

The core width holds the two data RAMs (16.72 um each) at its ends and,
between them, the six slot register files (6.08 um each, in back-to-back
pairs 12.18 um wide). That leaves 22.0 um for the four channels of the
register file row. Each inner channel carries the pins of two register files,
about 210 wires, and each end channel the pins of one and the few data RAM
pins beside it, so the free width is shared 2 to 1.7. The inner channels get
5.95 um and the end channels 5.06 um. After the router's 25% reserve, M3 and
M5 give about 36 tracks for each micron of channel, which makes 5.6 um the
width that an inner channel needs.

The partition is drawn with its spine-facing edge to the north. South-row
partitions are placed as drawn (``R0``) and north-row partitions mirrored
about the x axis (``MX``), so the pins of both rows lie at the same x.

Both macro types have all their pins on the left edge, on M4, and obstruct M1
to M4 only, so the partition routes over them on M5 and M6. The macros have a
2.16 um placement halo. The positions are those that the macro placement
script gives at this outline.

=================================  ===========  =================  ===============
macro                              orientation  x (um)             y (um)
=================================  ===========  =================  ===============
256x128, bytes 0 to 15             ``MY``       2.160 to 18.880    2.16 to 86.16
256x128, bytes 16 to 31            ``R0``       77.456 to 94.176   2.16 to 86.16
six 32x46, slot bits west to east  pairs of     23.922 to 72.392   71.28 to 88.08
                                   ``R0`` and
                                   ``MY``
=================================  ===========  =================  ===============

The data RAMs stand in the south corners with their pins facing the logic
between them. The slot row sits 3.72 um below the north core edge and
overlaps the data RAMs in y.

All 587 partition pins are on the north edge, on M5. Each group lies above the
logic it serves:

===================================================  ====  ========================
group                                                pins  x on the die edge (um)
===================================================  ====  ========================
``fill_data[127:0]``                                 128   11.724 to 23.916
``slot_rdata[137:0]``                                138   24.012 to 38.124
requests, fill and slot control, memory test,        54    38.220 to 58.092
reset and scan
``clk``                                              1     48.156
``slot_rdata[275:138]``                              138   58.188 to 72.300
``fill_data[255:128]``                               128   72.396 to 84.588
===================================================  ====  ========================

The control pins are spread over 20 um. Their wires cross the register file
row on M5 alone, and when they were grouped over 10 um above the middle pair
of register files, global routing overflowed at that pair's lower edge. Over
20 um, half of them cross above the channels beside the pair. The fill data
groups use every second M5 track. The partition's supply pins are its M6
straps.

Top outline
-----------

The die is 470.016 x 237.6 um (111,676 um²), 1.978 to 1, and the core lies
2.16 um inside it.

=========  ====================================================  ==========
direction  parts                                                 size (um)
=========  ====================================================  ==========
width      the west end of 19.008, 4 partitions of 96.336,       470.016
           3 channels of 9.936, the east end of 35.856
height     2 partitions of 93.96, the spine of 42.12, 2 margins  237.6
           of 4.32
=========  ====================================================  ==========

The specification asks for a rectangle of about 2 to 1, and the limits'
die area goal is 124,000 um², the outline that 2 to 1 gives at the
partitions' height. The height is fixed by parts that cannot shrink: the
partitions are nearly square, since at 54% utilization their core is about
as wide as the 84 um data RAMs are tall, and the spine's height comes from
the nets that cross it (see Spine height). The width is the columns and the
two ends, and at 237.6 um it gives 1.978 to 1. A narrower east end would
give up the room of the window stages and the return buffer, whose region
already takes most of it (see Unit placement). ``make check-floorplan``
holds the die to 1.90 to 2.10 and to the goal.

The width beyond the columns goes to the ends. The west end is 19.008 um,
the least that leaves its rows the 14 um that the tap rule needs beside the
partitions' 2.16 um halo; it holds the splitter beside the fetch pins and
the clock's entry. The east end, 35.856 um, holds the window stages and the
return buffer beside the decode pins. The channel width of 9.936 um keeps
every partition's x on the M5 pitch and the site width (a column step of
106.272 um, 246 steps of 0.432 um). The margins at the north and south
edges keep the partitions' y on a multiple of 2.16 um.

The specification's limit of 10 um for the channels between partitions
applies to the gaps between neighbouring partitions in a row. The spine
between the two rows is the top's own region, sized by the nets that cross
it (see Spine height), and is not a channel. ``make check-floorplan``
measures the gap from each placed partition to its east neighbour and holds
the widest to 10 um.

=====  =====  ======  ====================  ===========
bank   row    column  die origin (um)       orientation
=====  =====  ======  ====================  ===========
1      south  0       (19.008, 4.32)        ``R0``
3      south  1       (125.280, 4.32)       ``R0``
5      south  2       (231.552, 4.32)       ``R0``
7      south  3       (337.824, 4.32)       ``R0``
0      north  0       (19.008, 140.40)      ``MX``
2      north  1       (125.280, 140.40)     ``MX``
4      north  2       (231.552, 140.40)     ``MX``
6      north  3       (337.824, 140.40)     ``MX``
=====  =====  ======  ====================  ===========

The spine runs from y = 98.28 to 140.40 um. Column ``k`` has its partitions'
clock pins at x = 67.164 + 106.272k um (67.164, 173.436, 279.708 and
385.980 um), on the spine's edges. The top's cells have the spine and the
two ends at full height; the channels (5.6 um of rows between the halos)
and the north and south margins hold no rows. The rows within 4.32 um of
the partitions' spine edges stay empty, where the pins' wires turn into the
spine.

Unit placement
--------------

Each unit of the top has a region from the data flow and its pin edge
(``flow/scripts/top_macro_place.tcl`` and ``top_units.tcl``):

==============================  ===============================================  ==========================================
unit                            region                                           why
==============================  ===============================================  ==========================================
splitter and request issue      the west end, and the spine from column 0's      beside the fetch pins on the west edge;
(``u_split``)                   west edge to 8 um short of its centre            the requests fan out east to all columns
control and status, memory      column 0's spine, from 48 to 8 um west of the    over the AXI and test pins on the south
test (``u_csr``, ``u_bist``)    middle of the channel to column 1                edge, which come up over partition 1's east
                                                                                 edge and the channel, clear of its pins
fill receive (``u_fill``)       the spine of columns 1 and 2, each box 8 um      under the fill pins on the north edge over
                                inside the middles of the channels around it     banks 2 and 4; its broadcast goes both ways
window queue, reassembly        the east end, north and south of the spine's     beside the decode pins on the east edge;
pointer, window stages and      height, 8.64 um clear of the partitions'         the window's data stays in the east end
return buffer (``u_reasm``)     corners
slot data buses                 the spine's edges over column ``k``, 12.96 um    the bus of each row is a chain that merges
                                high: the north edge for the even (north)        its partitions' slots column by column on
                                partitions, the south edge for the odd ones      its way east, so each cut carries it once
==============================  ===============================================  ==========================================

A unit's registers join its region by their names. Synthesis names logic
cells flatly, so a cell joins a region when all of its loads are the unit's
members or the ports of its pin edge; the port buffers join their edge's
unit, and the partitions' fill pins count as fill receive's, so that the
broadcast's drivers stand in its region. A cell of the slot data buses joins
the column of the easternmost partition in its fan-in. Synthesis keeps each
column's merge as a module of its own (``ifu_slot_merge``), so that the
buses stay chains: flattened in release 1.3, the merges became trees whose
partial buses crossed the cut between columns 2 and 3 twice. The scan
stitch puts a lockup latch between two flops of one unit into the unit, and
the latches where a chain enters its partition into the slot band over the
partition's column.

No region crosses a cut between columns. The placer keeps every cell that is
not a member out of a region, so the cells around a region stand at its
edges: with fill receive's region 1 um inside the cuts, its broadcast drivers
and its chains' latches stood on them, and 700 of its nets crossed the cut
between columns 1 and 2. The regions stand 8 um inside the cuts
(``TOP_CUT_MARGIN``). Cells shared between units, the tree, repair and
the partitions' column logic join none. The regions serve the global
placement alone and are released before repair, because the placer keeps
every cell that is not a member out of a region: held longer, repair
buffers gathered at the regions' edges. For the same reason the placer's
timing-driven buffering is off at the top, and the east end's region leaves
its middle, in line with the spine, free for the cells that the window
stages share with other units.

The window queue and the reassembly pointer go east with the window stages.
In release 1.2 they sat at the west end beside the splitter, and the window
entries crossed the spine eastwards to the return buffer over columns 2
and 3. Now the splitter's entries cross the spine instead (60 bits), and the
window's data stays in the east end. Kept at the west end (the west plan),
they crossed the west end's cut with 545 nets against 176 and the middle
channel with 1,485 against 1,308, and the placement met 21.4 ps less setup
(run record Release 1.3, section Unit placement).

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

The plan estimated at most 1,136 nets across a cut between columns. The
first placement of release 1.0, with a 37.8 um spine, crossed the cuts
between columns with 1,438, 1,316 and 1,555 nets, and the spine was sized
from that: with a quarter of the tracks kept for detours, 1,555 / (0.75 x
44.0) = 47.1 um, then 50.76 um once the partitions grew to their final width
(run record Closure at a request queue depth of 24). Release 1.4 sized it
again from its own cuts, as below.

The placement report counts the nets whose pins lie on both sides of each
cut (``make top-place-report``, ``place_cuts.txt``). Release 1.3 and the
release 1.4 run compare as follows:

==================================  ==========  ===========  ===========
cut                                 x (um)      release 1.3  release 1.4
==================================  ==========  ===========  ===========
west end of the columns             19.008      160          381
channel between columns 0 and 1     120.312     1,383        1,197
channel between columns 1 and 2     226.584     1,337        1,181
channel between columns 2 and 3     332.856     1,577        1,055
east end of the columns             434.160     714          732
==================================  ==========  ===========  ===========

In release 1.3 the cut between columns 2 and 3 carried both slot data buses
twice, 1,104 of its nets, because synthesis had built each bus as a tree.
Each bus is now a chain (see Unit placement) and crosses every cut between
columns once, 276 nets a row, 552 for both. The fill broadcast (256 data
nets and its controls) crosses every cut once too, and the requests from
the splitter cross the cuts east of it. The west end's cut rose because the
balanced scan chains run from their ports to the east end and back.

Each cut must fit in the tracks that the router keeps, with a quarter kept
for detours and at least a tenth of the rest spare, so a cut of N nets needs
a spine of at least N / (0.9 x 0.75 x 44.0) um. For the busiest cut of the
release 1.4 run, 1,197 nets, that is 40.3 um. The next odd multiple of 1.08 um, which keeps the partitions on their grid, is
42.12 um, where the cut takes 86% of the 1,390 kept tracks. The trials of
release 1.4 crossed the busiest cut with 1,197 to 1,240 nets, which all fit
42.12 um, and none fits 39.96 um with a tenth spare (run record Release
1.4, section Slot bus chains).

At SS on placement parasitics the same report gives the paths that the unit
placement sets. Release figures gives them for the latest run (section
Area, cells and placement). Against release 1.3, the chunk reads from
column 0 to the east end went from +159.5 to +260.0 ps and from column 3 from +493.0 to
+682.1 ps. The slot enables, from the east end's read registers to each
column's merge and back to the bus registers, have +107.4 ps.

Congestion
----------

In the release 1.6 run, global routing of the top ends with 59 gcell edges
over the router's adjusted capacity (5 on M2, 52 on M4 and 2 on M6, each
edge counted once for each routing layer in the top's global route log),
each by one track. None of them is short of real tracks, and detailed
routing of the top ends with 0 violations. They lie in the same three
places as in release 1.4, most of them within 15 um of the spine's south
edge:

- at x = 96 to 103 um, beside partition 1's fill pins, where the AXI and
  test pins' wires turn west into control and status,
- at x = 134 to 205 um, in the west box of fill receive, where the odd slot
  bus, the fill broadcast to the south row and the partitions' pin escapes
  share the south band,
- at x = 241 to 308 um, over partition 5's slot pins.

In release 1.3 there were 51 edges along both spine edges, and in the
release 1.4 run 25. The trials of release 1.4 ranged from 6 to 54 edges
between settings that change little (run record Release 1.4), and the slot
bands' height was the one setting with a clear effect: 54 edges with
6.48 um bands, 21 to 52 with 10.8 um and 6 to 45 with 12.96 um. The top's
stronger grid of release 1.5 ended with 13 to 20 edges in its trials, and
the count rose to 63 in the release 1.5 run when the top's synthesis read
the new partition views and its netlist and placement changed with them
(run record Release 1.5). The edges stay listed as pending.

Global routing of the partition ends with 15 gcell edges over the adjusted
capacity in the release 1.6 run (10 on M3 and 5 on M5), each by one track.
They lie at the mouths of the channels beside and between the register
files, where the files' pin wires enter (y = 70.7 to 72.4 um). That was
the tightest place of release 1.4 too, and the denser M5 straps of
release 1.5 take a few more of its tracks. Release 1.4 had no edge over.
The trials of the partition's grid, with 0 to 46 edges, are in
the run record Release 1.5, section Partition trials. Detailed routing of
the partition ends with 0 violations.

``make congestion-maps`` draws the router's congestion report, which merges
an edge's layers. ``runs/ifu_top_congestion.png`` shows the top's edges in
the release 1.6 run, and ``runs/ifu_bank_congestion.png`` the partition's
in release 1.5, whose layout is unchanged in release 1.6.
``ifu_bank_congestion_depth16.png`` and ``ifu_top_congestion_depth16.png``
show the depth-16 layouts of release 1.0.

Power grid
----------

The partition's grid has rails on M1 and M2, M5 straps every 2.7 um over the
rows and M6 straps every 2.7 um, which are its supply pins. The M5 straps
keep every row end within 1.35 um of a strap, because the register files'
clock buffers stand at the ends of the rows above the files. Each register
file gets three pairs of 0.12 um M5 straps across its M4 rails, 1.68 um
apart and 1.2 um in from both edges, because pdngen drops a strap that
comes within about 1.1 um of the edge that two abutted files share. The
straps stay 0.12 um wide, because wider ones take pdngen's wide via, whose
0.096 um M4 pads break the deck's M4 width rule (M4.W.3) at the top, where
the register files have no layout to merge them with. The data RAMs take
the same straps.

At the top, M7 straps come in pairs every 5.4 um and take a fifth of the M7
tracks, which leaves the rest to the fill, AXI and test wires over the
partitions. M8 and M9 carry the current from the chip's bumps. The M8 straps
are 2.0 um wide, the layer's widest wire, and the straps of the two rails
alternate every 3.125 um, so each rail has an M8 strap every 6.25 um. The M9
straps are 1.36 um wide and alternate every 2.4 um, so each rail has one
every 4.8 um and at least three lie under each 16 um bump pad wherever the
chip's array falls. Run record Release 1.5 gives the trials and what each
layer cost in routing tracks.

The bumps are on a 50 um pitch for each rail. For the sign-off's IR-drop
check the VDD pad centres lie at (10.5 + 50i, 11 + 50j) um from the block's
origin and the VSS pads 25 um east and north of them
(``make bump-array`` writes the feed points).

Top pins
--------

Pins on the west and east edges are on M4 and M6, and pins on the north and
south edges on M7, which passes over the partitions.

=============  =====================================  =====  ======================================
edge           interface                              pins   place
=============  =====================================  =====  ======================================
west           fetch target queue                     70     the spine
east           decode window                          552    the spine and half of each partition
                                                             row beside it, beside the east end
north          fill link                              270    over banks 2 and 4 and the channel
                                                             between them
south          AXI4-Lite (106), memory test and       118    around the channel between columns
               test mode (12)                                0 and 1
south          scan chains of column ``k``            8 x 4  under bank 2k+1
south          ``tst_clk``, ``rst_n``,                4      southwest corner
               ``clk_axi_en``, ``clk``
total                                                 1,046
=============  =====================================  =====  ======================================

The scan ports sit under their own column because the scan outputs are timed
in every mode, and from the east columns to the southwest corner they missed
their budget.

Clock insertion
---------------

The core clock enters at the southwest corner. Its insertion to any register
must stay within the specification's 595 ps at SS with the 5% late derate. The
plan split it between the levels as follows:

=============================================  ===========  ============  ==============================================
share                                          plan, SS     with derate   measured, SS late
=============================================  ===========  ============  ==============================================
top, ``clk`` to the partition clock pins       300 ps       315 ps        303.6 to
                                                                          308.9 ps
partition, clock pin to registers              250 ps       262.5 ps      198.4 ps (latest)
total, ``clk`` to the latest register          550 ps       577.5 ps      508.9 ps (partitions),
                                                                          542.3 ps (top)
=============================================  ===========  ============  ==============================================

Both shares come out within their plans, and the total is what the limit
binds. The partition figure comes from ``scripts/clock_insertion.tcl`` and
the top figures from ``scripts/top_clock_tree.tcl``, flat over all eight
partitions, both run by ``make signoff`` in the release 1.6 run. The top's
own registers hang on roots on the spine's centre net, and their latest
(542.3 ps) is the block's latest, 52.7 ps inside the limit. The partition
gates are LVT ``ICGx1``. In release 1.4 they kept the partitions' registers
level with the top's, and in the release 1.6 run the top's registers come
8.2 ps after the partitions' on average (503.0 against 494.8 ps), within
the 10 ps to which the port budgets balance the two means. The flat port
paths meet setup and hold (Release figures, section Flat timing). The skew
across the partitions' registers is 38.2 ps against a limit of 100 ps. The
tree itself is described in Clocking, reset and scan, section Clock tree.

Static IR drop
--------------

The specification allows 3% per rail at 1.25 times full-load power. Static
drop is proportional to current, which makes the limit at full load 3% / 1.25
= 2.4%. The drops of the two levels add along the path from bump to cell, and
the limit is shared between them. Each level's target keeps a tenth of its
share in hand for a 1.0 GHz grade:

=========  ========  ========  ===============================================  ===================================
level      limit     target    path                                             measured at full load
=========  ========  ========  ===============================================  ===================================
top        1.6%      1.44%     bumps, M9 and M8 straps, M7 straps down to the   0.774% at the nominal bump place,
                               partitions' M6 pins                              1.208% at the worst offset
partition  0.8%      0.72%     M6 straps to the M1 and M2 rails                 0.459%
total      2.4%      2.16%                                                      1.667% at the worst offset
=========  ========  ========  ===============================================  ===================================

The top takes two thirds, because its straps carry the current of all eight
partitions and the spine. The drops come from the sign-off runs of the
release 1.6 run. Sign-off takes their power over the workload's full-load
window (2,935 to 7,383 ns of the 8,108.7 ns run), not over the whole run
with its reset, ramp and drain. ``scripts/ir_sum.tcl`` adds the partition's
drop to the top's at the nominal place and at every bump offset, and holds
the targets, the top's at the nominal place and the total's at the worst
offset that ``make ir-offsets`` tries. Release figures, section Static IR
drop, gives them for the latest run. They rest on the macro power below and
on typical-only macro views, so they are estimates.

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

These figures are estimates, taken from the specification's requirements,
and the limits give them to sign-off's power and IR checks. Sign-off adds
them to the power that the kit's macro Liberty states for the workload's
activity, so a partition counts 38.06 mW of macro power at full load
(40.38 mW in all), where these figures alone give 5.4 mW. That reads higher
than the specification's figures would, and it is the figure that is signed
off, so the budgets keep it as it is. The kit's macro Liberty is an abstract
model with a typical view only (0.7 V, 25 C). At full load a bank reads its
data macros in about a quarter of the cycles and writes a fill in about one
cycle in eight, so the full-rate figure is an upper bound.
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
6      ``slot_written`` at the top     east end, pointer
7      pointer issue                   east end
8      ``slot_read`` in the partition  partition, port registers
9      slot macro read                 partition, slot row
10     partition output register       partition, port registers
11     east-end register               east end
12     checks, swap, return buffer     east end
=====  ==============================  ===================================

The longest wires run from the splitter at the west end to column 3, from
the pointer in the east end to column 0, and from bank 0's output register
along the slot bus to the east-end register. Their setup margin at SS is
given in Release figures: the top's worst setup slack by the partition's
views in section Timing by level, and with the partitions flat, between
registers and at the ports, in section Flat timing.
