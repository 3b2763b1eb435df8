Floorplan and budgets
=====================

The block is a rectangle of about 1.85 to 1, with the eight bank partitions in
two rows of four and the top's own logic in a spine between the rows. Fetch
blocks enter at the west end of the spine, fill beats come down from the north
edge to the middle of the spine, and windows leave at the east end. All
east-west nets of the top run in the spine, because the partitions take M1 to
M6 and M7 is vertical.

Figures marked (estimate) come from the arithmetic on this page and are
replaced from the first synthesis and floorplan. Macro sizes, cell sizes and
track pitches are read from the kit's LEF files and are exact. Placeholders
such as "(first synthesis: pending)" stand where a run will give the figure.

Cells and area
--------------

The partition is planned at 20,000 cells. Its flops are estimated from the
units in the specification:

======================================================  ==================
partition unit                                          flops (estimate)
======================================================  ==================
port registers (inputs, and outputs other than slot)    300
request queue, 16 entries of 19 bits, and its counts    315
fill queue, 2 entries of row, data and stamp            540
port arbiter and read tag                               25
slot pointers and the 276-bit output register           285
memory test                                             80
total                                                   1,550
======================================================  ==================

A scan flop (``SDFHx1``, 1.35 x 0.27 um) takes 0.365 um². The other cells are
taken at 0.09 um² on average (estimate), between a ``NAND2xp5`` (0.058 um²)
and an ``AO22x1`` (0.131 um²), because repair adds many buffers.

=========================  ======  ================  ============
item                       count   area each (um²)   area (um²)
=========================  ======  ================  ============
scan flops                 1,550   0.365             566
other standard cells       18,450  0.09              1,661
``fakeram_256x128``        2       16.72 x 84.0      2,809
``fakeregfile_32x46``      6       6.08 x 16.8       613
total                                                5,649
=========================  ======  ================  ============

The cell rows above are estimates, and the macro rows come from the ``SIZE``
lines of the kit's LEF files. Each request queue entry adds 19 flops and its
share of the issue mux, about 9 um² (estimate). Moving ``REQ_QUEUE_DEPTH``
anywhere from 8 to 24 changes the utilization by less than one point.

The top's logic is planned at 18,000 cells. Its flops alone come to about
10,200 (estimate), and the first synthesis will probably count more. The
planned size is corrected from that count (first synthesis: pending).

========================================  ==================
top unit                                  flops (estimate)
========================================  ==================
splitter (``ifu_split``)                  600
window queue and pointer (``ifu_reasm``)  930
fill receive (``ifu_fill``)               2,720
east-end register, checks and swap        1,120
return buffer, 8 entries of 550 bits      4,410
control and status (``ifu_csr``)          320
memory test control, clocks and reset     70
total                                     10,170
========================================  ==================

At 18,000 cells the top's standard cells take about 4,400 um² (estimate), and
each further cell adds about 0.09 um². That fills about a quarter of the
spine. The spine's height is therefore set by its wiring, not by its area.

Partition outline
-----------------

At the specification's 54% utilization the partition's core must be
5,649 / 0.54 = 10,460 um² (estimate). The height must hold the 84 um data
macros with room above them for the port registers and the fill path, and the
core is kept near square. The core is 103.68 x 100.44 um (10,414 um², 54.2% at
the estimate), a whole number of sites and rows. The die adds 2.16 um on each
side, a multiple of the row height and of the M4 pitch, which makes the die
108.00 x 104.76 um. The die height is an odd multiple of 1.08 um, because a
copy mirrored about the x axis must keep its rows and M4 tracks on the top's
grid. If the first synthesis gives another cell area, you keep the height and
set the core width to (cell area + 3,422 um²) / (0.54 x 100.44 um).

The partition is drawn with its spine-facing edge to the north. South-row
partitions are placed as drawn (``R0``) and north-row partitions mirrored
about the x axis (``MX``). The pins of both rows then lie at the same x.

Both macro types have all their pins on the left edge, on M4, and obstruct M1
to M4 only, so the partition routes over them on M5 and M6.

===============================  ====================  ==================================================
macro                            orientation           place (partition as drawn)
===============================  ====================  ==================================================
256x128, bytes 0 to 15           ``MY``                southwest corner of the core, flush with the
                                                       south and west edges
256x128, bytes 16 to 31          ``R0``                southeast corner of the core, flush with the
                                                       south and east edges
six 32x46, slot bits in order    pairs of ``R0`` and   one row centred in x, just below the north
                                 ``MY``                core edge
===============================  ====================  ==================================================

The two data macros thus stand against the outer edge with their pins facing
the logic between them. The slot macros stand in three back-to-back pairs, so
each pin edge faces logic or a channel two halos wide between pairs. The row
is about 45 um wide and clears the data macros by more than 10 um on each
side, and it may overlap them in y. The port registers sit along the spine
edge, beside and below the slot row. The macros have a 2.16 um placement halo.
Keep room for hold buffers next to the macro pin edges, because the macro
inputs need hold repair at both corners.

All 587 partition pins are on the spine-facing edge, on M5 (M3 where a group
is dense), grouped so that each lies above the logic it serves. The clock pin
is in the middle of the edge, at x = 54 um.

===================================================================  ====  ========================
group                                                                pins  x on the die edge (um)
===================================================================  ====  ========================
``fill_data[127:0]``                                                 128   2 to 26
half of ``slot_rdata``                                               138   26 to 48
requests, fill and slot control, memory test, clock, reset, scan     55    48 to 60
other half of ``slot_rdata``                                         138   60 to 82
``fill_data[255:128]``                                               128   82 to 106
===================================================================  ====  ========================

The groups are counted from the interface specification, section Bank
partition ``ifu_bank``: requests 21, fill 266, slot 278, memory test 11, and
clock, reset and scan 11. The densest group uses one M5 track in three. The
partition's supply pins are its M6 straps.

Top outline
-----------

The top is four columns of two partitions each. With 10 um channels between
columns and a 5 um margin at the die edges, the width is
5 + 4 x 108 + 3 x 10 + 5 = 472 um. The height is 5 + 104.76 + 36 + 104.76 + 5,
about 256 um, with the 36 um spine derived below. The outline is thus about
472 x 256 um (estimate, following the partition outline).

=====  =====  ======  =====================  ===========
bank   row    column  die origin (um)        orientation
=====  =====  ======  =====================  ===========
1      south  0       (5, 5)                 ``R0``
3      south  1       (123, 5)               ``R0``
5      south  2       (241, 5)               ``R0``
7      south  3       (359, 5)               ``R0``
0      north  0       (5, 145.76)            ``MX``
2      north  1       (123, 145.76)          ``MX``
4      north  2       (241, 145.76)          ``MX``
6      north  3       (359, 145.76)          ``MX``
=====  =====  ======  =====================  ===========

Column ``k`` has its partitions' clock pins at x = 59 + 118k (59, 177, 295 and
413 um). The top's units sit along the spine as the data flows:

==============================================  =====================================
unit                                            place in the spine
==============================================  =====================================
splitter, window queue and pointer              west end, within column 0
control and status, memory test control         west end, south half
clock entry, test clock mux                     southwest corner
bank column registers and bus qualification     at each column, under its pins
fill receive                                    middle, under the fill pins
east-end register, checks, swap, return buffer  east end, within column 3
==============================================  =====================================

Spine height
------------

The spine carries all east-west nets of the top. The tracks come from the
kit's technology LEF and the platform's track grid:

=====  ===============================================================  ==========
layer  pitch                                                            tracks/um
=====  ===============================================================  ==========
M2     0.036 um, 0.045 um next to the rails, 6 tracks a 0.27 um row      22.2
M4     0.048 um                                                         20.8
M6     0.064 um                                                         15.6
sum                                                                     58.7
=====  ===============================================================  ==========

The global router keeps 75% of each layer (layer adjustment 0.25), which
leaves 44.0 tracks for each micron of spine height.

The nets are counted at three cuts: A between columns 0 and 1, B at the middle
channel on the west side of fill receive, and C between columns 2 and 3. A net
counts where its driver and a load lie on opposite sides of the cut.
Bank-specific nets count for the banks beyond the cut, as seen from the unit
that drives or receives them.

=============================================================  =====  =====  =====
nets                                                           A      B      C
=============================================================  =====  =====  =====
even and odd OR buses, 2 x 276                                 552    552    552
fill broadcast data and row, 256 + 8                           264    264    264
fill valid and ``fill_free``, one each per bank                4      8      4
requests, 20 per bank                                          120    80     40
``req_free``, ``slot_read``, ``slot_written``                  18     12     6
memory test, 11 per bank                                       66     44     22
partition reset and gate enable, 2 per bank                    12     8      4
window descriptor to the east end                              31     31     31
event and error reports to control and status                  11     11     11
splitter and fill order signals                                17     17     0
fill busy, memory test holds, idle flags                       12     12     1
scan (estimate) and scan enable                                17     17     17
clock, 4 nets at 3 tracks each                                 12     12     12
total                                                          1,136  1,068  964
=============================================================  =====  =====  =====

The peak is at cut A, where both buses are complete and six banks' requests
still pass. The through nets alone need 1,136 / 44.0 = 25.8 um. To leave a
quarter of the tracks for the nets of the logic placed in the spine (bus
qualification gates, column registers, the splitter's outputs), the through
nets may take at most three quarters, which needs 34.4 um. The spine is 36 um,
and the floorplan settings snap it to the row grid. At 36 um the peak takes
72% of the adjusted tracks. Global routing of the top must show no overflow in
the spine (first top floorplan: pending).

Top pins
--------

Pins on the west and east edges are on M4 and M6, and pins on the north and
south edges on M7, which passes over the partitions.

==================  ==================================  =====  ==========================
edge                interface                           pins   span
==================  ==================================  =====  ==========================
west                fetch target queue                  70     within the spine
east                decode window                       552    within the spine
north               fill link                           270    x about 208 to 264, over
                                                               banks 2 and 4
south               AXI4-Lite (106) and test (45)       151    x about 10 to 128, over
                                                               bank 1
south, at x < 5     ``clk``, ``clk_axi_en``, ``rst_n``  3      southwest corner
total                                                   1,046
==================  ==================================  =====  ==========================

The counts come from the interface specification. The decode pins use 552 of
the 656 slots that alternate M4 and M6 tracks give over the 36 um spine. The
power grid must leave M7 tracks free between its straps over banks 1, 2 and 4
for the fill and south nets.

Clock insertion
---------------

The core clock enters at the southwest corner. Its insertion to any register
must stay within the specification's 595 ps at SS with the 5% late derate, so
the sum before derating of the top's and the partition's shares is at most
595 / 1.05 = 566 ps.

===============================================  ================  ===============
share                                            budget, SS        with 5% derate
===============================================  ================  ===============
top, ``clk`` to the partition clock pins         300 ps            315 ps
partition, clock pin to registers                250 ps            262.5 ps
total                                            550 ps            577.5 ps
===============================================  ================  ===============

This leaves 17.5 ps under the cap. The wire sets a floor under the top's
share. From the corner to the northeast partition's pin (bank 6, at (413,
145.76) um) the Manhattan distance is about 559 um. The balanced tree gives
each partition pin the same length. The trunk runs about 364 um to the spine
centre (236, 128), and each branch runs 118 um to its half, 59 um to its
column and 18 um to the pin. The design review's figure (R3) of about 330 ps
for 534 um with RVT buffers (estimate) shows that the trunk needs LVT or SLVT
buffers on M6 and M7 to stay at 300 ps. Inside the partition, the farthest
register is about 154 um from the pin, through a unit gate and a register
gate. Insertion and skew across partitions, at most 100 ps, are measured by
the project's script on the routed top (first clock tree: pending). The tree
itself is described in Clocking, reset and scan, section Clock tree.

Static IR drop
--------------

The specification allows 3% per rail at 1.25 times full-load power. Static
drop is proportional to current, which makes the limit at full load 3% / 1.25
= 2.4%. The drops of the two levels add along the path from bump to cell, and
the limit is shared between them:

=========  ========  ===============================================================
level      limit     path
=========  ========  ===============================================================
top        1.6%      bumps, M9 and M8 straps, M7 straps down to the partitions' M6 pins
partition  0.8%      M6 straps to the M1 and M2 rails
total      2.4%
=========  ========  ===============================================================

The top takes two thirds, because its straps carry the current of all eight
partitions and the spine, while a partition's path from its M6 pins to its
rails is short. Bumps are on a 50 um pitch for each rail, VSS offset by 25 um
from VDD, and feed the M9 straps under each bump pad.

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

These figures are estimates, taken from the customer's requirements. The kit's
macro Liberty is an abstract model with a typical view only (0.7 V, 25 C) and
gives no better number. At full load a bank reads its data macros in about a
quarter of the cycles and writes a fill in about one cycle in eight, which
makes the full-rate figure an upper bound. The IR-drop check uses it all the
same, as its limit prescribes. Standard-cell power at idle, partial and full
load comes from the testbench's activity (first full pass: pending).

Latency and wires
-----------------

The specification's pipeline (section Pipeline) gives the first window at edge
14. This table places each register and gives the longest wire into it.

=====  ==============================  ================================  =============================
edge   register                        place                             longest wire in (estimate)
=====  ==============================  ================================  =============================
1      splitter input                  spine, west end                   40 um from the west pins
2      splitter request register       spine, west end                   local
3      bank column register            spine, each column                355 um, splitter to column 3
4      request queue                   partition, port registers         80 um
5      data macro read                 partition, outer corners          100 um, port registers to macro
6      slot write                      partition, slot row               100 um, data macro to slot row
7      ``slot_written`` at the top     spine, pointer                    355 um, column 3 to pointer
8      pointer issue                   spine, west end                   local
9      ``slot_read`` in the partition  partition, port registers         355 um, pointer to column 3
10     slot macro read                 partition, slot row               local
11     partition output register       partition, port registers         local
12     east-end register               spine, east end                   420 um, bank 0 to the east end
13     checks, swap, return buffer     spine, east end                   local
14     ``dec_valid``                   east edge                         30 um
=====  ==============================  ================================  =============================

The longest wire, from bank 0's output register through the OR chain to the
east-end register, takes about 0.45 ns (estimate) of the 1.111 ns cycle.
