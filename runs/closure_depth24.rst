Closure at a request queue depth of 24
=====================================

The request queue depth went from 16 to 24, the depth of the accepted range
nearest the planned partition size. Both levels were then laid out again from
their derivations, and the misses that the depth-16 runs left were fixed at
their cause. Every run below was made with the make targets of the commit
named, on 6 threads, and each trial that was not kept ran in a work tree of
its own with the same settings. Figures of the final layouts are those of the
``make signoff`` run in ``runs/index.rst``.

Partition outline and the register file channels
-------------------------------------------------

At depth 24 the partition synthesizes to 4,131 cells and 1,349 registers
(3,844 and 1,193 at depth 16). The height stays at 89.64 um of core, which
the 84 um data RAMs and the register file row set, so the growth goes into
the width. The first outline took the width that 54% needs (core 90.72 um)
and widened the four register file channels from 4.53 to 5.18 um.

Global routing at depth 16 had reported 171 gcell edges over the adjusted
capacity, all at the channel mouths under the register file row (picture
``ifu_bank_congestion_depth16.png``). Each inner channel carries about 210
wires to the pins of two register files, and after the router's 25% reserve
M3 and M5 give about 36 tracks per um there, so a channel needs about 5.6 um.
At 5.18 um, 25 edges were left, again at the mouths, and at 5.62 um 16 were
left, most of them at the lower edge of the middle register file pair:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:_01464_ net:_01882_ net:_01909_ net:_02298_ net:fill_row[3] net:fill_row[5] net:rst net:slot_rdata[106]
       comment: capacity:9 usage:10 congestion:1
       bbox = (45.6000, 71.2500) - (46.1700, 71.8200) on Layer -

The control pins (requests, fill control, memory test, reset and scan) were
grouped over 10 um in the middle of the north edge, right above the middle
pair, and their wires can cross the register file row only on M5. Spread
over 20 um, half of them cross over the channels beside the pair, and global
routing ends with no edge over capacity.

=================================  ===============  ===============  ===========  ============
partition trial                    channels         edges / tracks   tightest     setup (flow)
=================================  ===============  ===============  ===========  ============
depth 16 (86f0bec)                 4.53 um          171 / 204        113%         +253 ps
depth 24, core 90.72 um            5.18 um          25 / 25          111%         +223 ps
depth 24, core 92.448 um           5.62 um          16 / 17          105%         +247 ps
and control pins over 20 um        5.62 um          0                105%         +216 ps
core 92.016 um                     5.51 um          2 / 2            104%         +224 ps
and control pins over 22 or 24 um  -                pins do not fit  -            -
ends 4.72 um, pairs 6.29 um        by pin count     1 / 1            103%         -
ends 5.06 um, pairs 5.95 um        by pin count     1 / 1            104%         +237 ps
=================================  ===============  ===============  ===========  ============

The 92.448 um core routed clean, but the trial ``make signoff`` run then
failed the floorplan target at placement: cells, taps and macros filled
52.81% of it before the clock tree and repair, against 54% +-1. The core
is therefore 92.016 um wide, the widest on the site and M5 grid that
keeps 53.0% at placement (53.6% routed), and the die 96.336 x 93.96 um
(9,052 um2, against the goal of 9,100 um2). At that width the north edge
is full: its 587 pins need 0.14 um each, and control pins spread over 22
or 24 um left too few slots for the slot data on either side. The free
width of the register file row is shared by the pins that each channel
takes, two register files' in an inner channel and one register file's and
a few of the data RAM's in an end channel. That leaves one edge one track
over the reserve, at the mouth of an inner channel, with free tracks, and
detailed routing closes it. It stays listed with its cause: the
partition's width is bound by the utilization target on one side and by
the channels' wires and the north edge's pins on the other.

Fetch and fill port paths
-------------------------

At depth 16, flat timing read -2.6 ps on ``ftq_start`` to the splitter's
input mask, and sign-off +12.6 ps on the same path. The path ran the 5-bit
low sum of start and length through its carry chain and then through the
chunk and bank decode to the mask (14 cells, 476 ps after the input delay).
The mask is now formed without the carry, and the one chunk that the carry
adds is ORed in at the end, so the adder runs beside the decode. The last
chunk index is formed the same way. The fill beat's 267 port registers
loaded on ``fill_valid`` ANDed with the link reset and the memory test's
drop, and now load on ``fill_valid`` alone: a beat that either drops is
marked by ``port_valid`` or ``port_drop`` and never used.

The first top run at depth 24 missed by 3.6 ps, on ``ftq_valid`` to the fill
unit's clock gate, for another cause. The legalizer had moved the clock port
buffer and the first trunk buffer 99 um north into the spine, because repair
buffers of the south edge's ports filled the corner rows:

.. code-block:: text

     1   17.4288    0.1424    0.0695    0.0695 ^ clk (in)
     2   12.6263    0.0550    0.0657    0.1351 ^ clkbuf_port_clk12108/Y (BUFx4_ASAP7_75t_L)
     1    0.5542    0.0129    0.0524    0.1876 ^ clkbuf_leaf_0_clknet_port_clk11970/Y (BUFx8_ASAP7_75t_L)
     1   14.7555    0.1081    0.0735    0.2611 ^ u_clk_rst.u_clock_mux._03_/Y (OA222x2_ASAP7_75t_L)

The clock's entry cells are now held (``FIRM``) in the corner rows, each in
a row of the right orientation, and the other cells make room.

=============================================  ===========  ===========  ===========
top run                                        sign-off     flat, ports  flat, regs
=============================================  ===========  ===========  ===========
depth 16 (dc3d056)                             +12.6 ps     -2.6 ps      +103.2 ps
depth 24, first                                -3.6 ps      -            -
clock entry held                               +20.1 ps     +11.2 ps     +31.4 ps
carry last, fill load on valid, repair +30 ps  +26.9 ps     -            -
spine 50.76 um, 422.928 um outline             -            +17.9 ps     +104.4 ps
repair keeps the port buffers (final flow)     +14.3 ps     see index    see index
=============================================  ===========  ===========  ===========

Sign-off slack is setup at SS in ``func`` and ``bist``, by the partition's
views. The flat columns are ``make top-flat``. The repair after the clock tree
now aims 30 ps above the limit (``SETUP_SLACK_MARGIN``), since flat timing
reads port paths about 10 to 20 ps worse than the top alone: the partitions'
registers move the mean clock arrival that the port budgets count from.

The second ``make signoff`` run (8ac5258) failed ``electrical`` on the top: the
repair after placement, aiming 30 ps above the limit, had removed the input
buffer of ``ftq_hit_way[1]``, and sign-off asks for a buffer at each port
that switches. Repair now removes no buffer (``-skip_buffer_removal``), and
a check after each repair fails the flow if a port that had a buffer lost
it. With the buffers kept, the fetch and fill port paths read +14.3 ps.

Global route in the spine
-------------------------

The top at depth 24 is 4 x 4.32 um wider, and its first global route left 96
edges one track over the 25% reserve, against 40 at depth 16. The edges lie
along the spine's edges, at the x of the partitions' pin groups, where their
wires turn into the spine (``ifu_top_congestion.png``). Each trial below
changed one thing and ran to global route:

=================================================  ==================  ====
top trial                                          edges over          kept
=================================================  ==================  ====
clock entry held (spine 48.6 um)                   95                  -
partition control pins back to 10 um               130                 no
soft band of 1.08 um beside the spine's edges      82                  no
band of 4.32 um at 40% density                     20,502              no
spine 50.76 um, side margins 3.024 um              77                  yes
spine 50.76 um and the 1.08 um band                5,534               no
=================================================  ==================  ====

The bands kept the global placer off the rows beside the spine's edges. The
narrow one moved too few cells to matter, and both wide ones packed the
spine's middle until it overflowed. The taller spine adds 4.4% of the
horizontal tracks where the nets cross, and 50.76 um is the most that the
die area goal of 105,000 um2 allows (104,598 um2 at 422.928 x 247.32 um).
With the final partition (96.336 um) and the final repair, the same spine
gives 128 edges (129 tracks). The count moved between 77 and 134 with
changes that do not touch the spine (the partition's pin spacing, and
repair that keeps the port buffers), so it follows the repair buffers
around the spine's edges more than the spine itself. The edges stay listed
in ``signoff/pending``: every one is one track over the reserve with free
tracks left, and detailed routing closes them with no marker. What limits it is the number of nets that cross the spine's cuts
(about 1,550 at the busiest), which the return buffer and the slot data
buses set.

IR drop and the place of the bump array
---------------------------------------

The chip places the block under its own 50 um bump array, so the top's
grid must serve any offset of the array, or the integration notes must
give the offset that the chip has to keep. The depth-16 grid had two M9
straps of each rail under each pad, 5 um either side of its centre, so it
served one offset alone. The first grid at depth 24 put straps of the two
rails every 6.25 um on M9 and kept M8 at 12.5 um. It was measured with
the array at several offsets on the depth-24 top of 427.248 um (runs in a
work tree of their own, ``signoff run ... --only power,ir`` after the
partition's own power run, since the top counts each partition at the
power of the partition's own report on its current GDS):

======================  ===================  ==========  ==========  ======
grid                    VDD pads at (x, y)   VDD         VSS         1.6%
======================  ===================  ==========  ==========  ======
M9 6.25, M8 12.5 um     (17.5, 5)            1.598%      1.318%      pass
M9 6.25, M8 12.5 um     (17.5, 10)           1.454%      1.254%      pass
M9 6.25, M8 12.5 um     (17.5, 15)           1.353%      1.817%      fail
M9 6.25, M8 12.5 um     (17.5, 20)           1.472%      1.663%      fail
M9 6.25, M8 12.5 um     (17.5, 30)           1.268%      1.714%      fail
M9 6.25, M8 12.5 um     (17.5, 35)           1.617%      1.256%      fail
M9 6.25, M8 12.5 um     (17.5, 40)           1.744%      1.466%      fail
M9 6.25, M8 12.5 um     (26.875, 15)         1.807%      2.487%      fail
======================  ===================  ==========  ==========  ======

Every peak lay at a partition's supply pins. Where a rail keeps only four
pad rows on the 247 um die, one row of partitions has a single pad row of
that rail above it, and where a pad meets one strap alone, its current
enters the grid over 1.6 um. The trial ``make signoff`` run (at the
final outline, with VDD pads from (17.5, 10)) failed on VDD at 1.677%,
because the die's east pad column no longer fitted.

Straps every 3.125 um on M9 alone (each rail every 6.25 um) read 1.956%
on VSS at (17.5, 15), no better, so M9 was not the bottleneck. With M8
at the same pitch, the current spreads from a pad row across the
partitions below it, and each pad covers two or three straps of its rail.
These runs were on the 422.928 um top:

======================  ===================  ==========  ==========  ======
grid                    VDD pads at (x, y)   VDD         VSS         1.6%
======================  ===================  ==========  ==========  ======
M9 3.125 um             (17.5, 15)           -           1.956%      fail
M8 and M9 3.125 um      (17.5, 15)           0.885%      1.377%      pass
M8 and M9 3.125 um      (8, 8)               0.786%      1.062%      pass
M8 and M9 3.125 um      (30, 30)             0.962%      1.400%      pass
M8 and M9 3.125 um      (17.5, 40)           1.130%      1.100%      pass
======================  ===================  ==========  ==========  ======

The final layout is measured by ``make ir-offsets`` in ``make signoff``,
at the nominal place (10.5, 11), where both rails keep five pad rows and
VDD nine columns, and at the offsets that leave one rail four rows or VDD
eight columns. On the final layout (``make ir-offsets`` runs beside the
partition's release report, build ``build/release/ir_*``):

======================  ===================  ==========  ==========  ======
grid                    VDD pads at (x, y)   VDD         VSS         1.6%
======================  ===================  ==========  ==========  ======
final, nominal          (10.5, 11)           0.803%      1.058%      pass
final                   (17.5, 15)           0.877%      1.336%      pass
final                   (30, 30)             0.995%      1.368%      pass
final                   (17.5, 40)           1.121%      1.068%      pass
final                   (0, 0)               1.083%      1.060%      pass
======================  ===================  ==========  ==========  ======

The first set of these runs wrote its reports apart from the partition's
and counted the partitions at 0 mW (0.42% to 0.45%). The script now writes
beside the partition's report and fails a run that counts a partition
without its power.

What was not checked
--------------------

The outline trials were judged at global route only. The two wide bands
were not taken further, and no trial changed the return buffer's placement
fence. The IR trials ran on earlier outlines of the top (427.248 and
422.928 um), not on the final 421.2 um.
