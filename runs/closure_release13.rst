Release 1.3: the 2:1 outline, unit regions and global routing
===============================================================

Release 1.3 lays the top out at the specification's outline of about 2:1,
places its units by the data flow, and takes global-route overflow on at its
cause. It also brings the partition's hold to the repair's margin at the
cause and measures hold delay on setup-critical paths. This record gives the
trials that set the flow. They ran in two trial builds
(``/var/cache/moneywort/r13`` and ``t13w``), each trial from the stage that
changed; placement figures are at SS on placement parasitics
(``build/ifu_top/timing/place_cuts.txt`` of ``make top-place-report``), and
global-route figures are the last overflow line of the router's log after
the clock tree, which counts an edge once per routing layer.

Partition hold (J1)
-------------------

The partition's worst hold in release 1.2 was +4.2 ps at FF in its own
sign-off, on ``fill_data[196]`` into ``u_fill.entry_data[1][196]``. The
port's input delay counts from the register nearest the mean clock arrival
(``scan_lockup_24``, 88.6 ps at FF), and the capture register hangs on
another clock gate, 18 ps later (106.5 ps). The path has no hold buffer: it
met the repair's 10 ps on the estimated wires of global routing (the flow's
last repair), and detailed routing moved the two clock branches apart by
about 6 ps. No repair ran on the routed wires.

The partition now has a hold ECO on its routed database, as the top has had
since release 1.0 (``make bank-eco``, ``flow/scripts/hold_eco.tcl``): it
extracts the routed wires, repairs hold in all three modes at both corners
to 10 ps, and routes the touched nets again. In the trial it read +3.2 ps
before and +13.8 ps after, with 381 hold buffers (0.7% of the cell area),
setup unchanged at +261.4 ps. Utilization rose from 53.75% to 54.15%
(``make bank-measure``), still within a point of 54%.

Outline
-------

The top's height is two partitions, the spine and two margins of 4.32 um.
The spine stays at 50.76 um (see Global routing below), so the die is
247.32 um high, and 1.90:1 takes at least 469.9 um of width. The width is
470.016 um (1,088 site widths), 1.900:1 and 116,244 um2, against the goal
of 124,000 um2. The 48.8 um beyond the columns goes to the ends: 19.008 um
west of column 0, the least that leaves the west end's rows the 14 um that
the tap rule needs, and 35.856 um east of column 3.

Unit placement
--------------

The units' registers are named, but synthesis names its logic cells
flatly, so each region takes its unit's registers by name and every cell
whose loads are all the unit's members or its pin edge's ports. The trials
went as follows (east plan unless named):

==========================================================  =========  ========  ========  ========  =========  ==========
placement trial                                             west end   channel   channel   channel   east end   setup WNS
                                                                       0-1       1-2       2-3
==========================================================  =========  ========  ========  ========  =========  ==========
regions held to detailed placement, timing-driven placer    42         1,141     1,974     2,180     6,989      +59.2 ps
regions released before repair                              94         1,148     1,968     2,179     6,551      +65.4 ps
and a placer without timing-driven buffering                205        1,200     1,786     2,147     6,233      +47.1 ps
and port buffers in their unit, east end's middle free      178        1,134     1,799     2,143     2,316      +60.7 ps
and the slot data buses by column (east plan)               176        1,161     1,308     1,593     723        +92.9 ps
the same, west plan                                         545        1,156     1,485     1,569     697        +71.5 ps
==========================================================  =========  ========  ========  ========  =========  ==========

- The placer keeps every cell that is not a region's member out of the
  region. Held through repair, the 2,456 repair buffers of the return
  buffer's nets stood in the spine just west of the east end; released
  after global placement, the placer's own timing-driven buffers (900 um2)
  did the same, so its timing-driven mode is off at the top, and repair
  follows the placement.
- The decode pins' buffers and the logic behind them joined no region until
  the ports were buffered ahead of the placer and their buffers joined the
  unit of their pin edge. The east end's region now leaves its middle, in
  line with the spine, to everyone: there the window stages' shared logic
  and the repair buffers stand beside their loads.
- The remaining cause was the slot data buses. Each partition's 276-bit slot
  is qualified and ORed into the even (north row) or odd (south row) bus on
  its way to the bus registers in the east end. Left free, the placer drew
  that logic to the registers, and the slots of banks 0 to 5 (1,656 nets)
  crossed the cut between columns 2 and 3. Each cell of it now has a region
  along the spine's edge of the easternmost column in its fan-in. Synthesis
  built each bus as a tree, banks 0 and 2 (1 and 3) in column 1 and the rest
  in column 3, so the cut between columns 2 and 3 carries the tree's two
  branches, 1,104 nets; a chain would carry 552.
- The window queue and reassembly pointer go east with the window stages
  (the east plan). The west plan, which keeps them with the splitter as in
  release 1.2, crossed the west end with 545 nets against 176 and the
  middle channel with 1,485 against 1,308, and met 21.4 ps less setup. In
  release 1.2 the window entries crossed the spine eastwards from the
  window queue at the west end; in the east plan the splitter's 60-bit
  entries cross it instead, and the window data stays in the east end.

Global routing
--------------

After the unit placement the busiest cut carried 1,593 nets against 1,675
tracks of a 50.76 um spine with a quarter kept for detours (95%); it needs
48.3 um, and the next odd multiple of 1.08 um is 48.6 um (99%). The spine
stays at 50.76 um. The trials after the clock tree (gcell edges over the
router's adjusted capacity, counted per routing layer):

=============================================================  ===============  ==========================
global-route trial                                             edges (tracks)   where
=============================================================  ===============  ==========================
fill receive's region 2 x 40 um                                1,109 (1,138)    the region's east side
2 x 70 um                                                      25 (28)          the east end's corners
2 x 95 um, overlapping control and status                      about 100        spine's edges
2 x 70 um, east end 4.32 um off the partitions' corners        207 (207)        fill region's west side
the same, 8.64 um off                                          54 (54)          spine's edges
and a 52.92 um spine (474.336 x 249.48 um)                     85 (88)          spine's south edge
and rows 4.32 um off the partitions (50.76 um spine)           57 (57)          spine's edges
and 12.96 um slot bands                                        64 (64)          fill region's west side
8.64 um bands, fill 2 x 85 um, control and status 2 x 20 um    32 (32)          spine's edges
the same with the clock trials below                           27, 46, 18, 40   spine's edges
release 1.3 run                                                63 (63)          spine's edges
=============================================================  ===============  ==========================

The runs vary by tens of edges between trials that change little, so no
single setting shows a trend below about 60 edges; a taller spine did not
help. What is left lies along the spine's edges where the partitions' pin
groups turn into the spine, as in release 1.2, one track over each.

Clock
-----

The top's registers now spread over the west end, the spine and the whole
east end. With the release 1.2 tree (a ``BUFx16f`` feed ahead of each
register root), flat at SS (``make top-clock-tree``):

===================================================  ============  ============  ==========
clock trial                                          top's mean    partitions'   latest
===================================================  ============  ============  ==========
feed buffers (release 1.2)                           558.1 ps      529.3 ps      587.3 ps
feed buffers and a ``BUFx4`` ahead of each           559.1 ps      555.7 ps      586.2 ps
partition gate
register roots on the spine's centre, no feed        538.9 ps      525.9 ps      559.5 ps
no feed, ``ICGx1`` partition gates                   537.2 ps      534.9 ps      558.1 ps
and the fill unit's gate behind a ``BUFx2``          548.2 ps      537.0 ps      579.2 ps
and RVT ``ICGx1`` partition gates (406608e)          552.7 ps      562.3 ps      584.3 ps
and hold repair keeping 170 ps (release 1.3 run)     556.6 ps      566.4 ps      589.5 ps
===================================================  ============  ============  ==========

The fill unit's gate hangs on a register root, about 280 ps before the
mean arrival that the fill port's budget counts from, and its enable comes
from ``fill_valid`` on the north edge, 95 um away: it was the worst flat
port path at +23.8 ps. A ``BUFx2`` ahead of the gate brought flat port
setup to +39.8 ps in the trial, and moved the fill registers later, the
top's mean with them (11.2 ps over the partitions'). The RVT ``ICGx1`` at
the partitions then moved their branches about 25 ps later, more than
planned: 406608e had the partitions 9.6 ps after the top, within the 10 ps
asked, and the latest register at 584.3 ps. The hold repair change of J2
(below) left the tree about 4 ps later everywhere (the partitions' pins
382.7 to 385.8 ps, where they were 378.7 to 381.7 ps): the release 1.3 run
has the partitions 9.8 ps after the top and the latest register at
589.5 ps, 5.5 ps inside the limit.

Scan chains now take the flops of their own column (the east end's go to
column 3). Cut evenly over the whole block as before, the chains of columns
1 and 2 took east-end flops and ran 300 um back to their partitions: the
flow's setup, which times shift at the core clock, missed by 108 ps. The
chains are now 149 to 1,502 top flops long, where they were about 606; the
shift takes longer by that ratio.

Hold delay on setup paths (J2)
------------------------------

``make hold-on-setup`` counts the hold buffers on the 100 worst setup paths
at SS (one per endpoint) and fails on any. On the release 1.2 layouts the
partition carried none and the top 239 on 83 paths (8,108.8 ps in all),
most on the splitter's port paths.

The trials on the top, each on its own routed layout (count, paths
carrying any, delay in all):

==================================================================  ==============================
hold repair                                                         100 worst setup paths at SS
==================================================================  ==============================
release 1.2: one round at 30 ps, data nets under 150 ps kept        239 on 83 paths, 8,108.8 ps
rounds keeping every net whose driver has under 150, then 90 ps     330 on 88 paths, 10,857.0 ps
of setup (a kept net cannot be split, so the delay went to the
last, free round)
rounds of repair that keep 150, then 90, then 30 ps of setup        282 on 79 paths, 9,060.4 ps
and a first step that buffers the short path's own branch           196 on 54 paths, 7,613.9 ps
and the routed ECO taking back buffers that hold no longer needs    238 on 59 paths, 8,171.3 ps
and the fill gate clocked later (the flow now)                      214 on 64 paths, 8,096.7 ps
==================================================================  ==============================

The branch step walks each short path back from its end and puts a buffer
on the input pin nearest the end whose setup slack pays for it, driving
that pin alone: 328 buffers after the clock tree, with 39 ends left that
had no such pin. Those are the splitter's input registers. Their short
paths from the fetch ports pass the same gates as the long paths from the
other fetch bits (``ftq_start[5]`` into ``u_split.in_mask[6]`` shares
``_35846_`` and the gates before it with ``ftq_len[0]``'s path), so no
branch of their own exists, and the repair rounds that follow put the
delay at the register's data pin. The routed ECO then takes back the hold
buffers on paths under 60 ps of setup where the routed hold keeps 12 ps
without them (the mask registers kept 37 to 53 ps at FF behind three
buffers): 38 in the trial, 13 in the release 1.3 run. The counts move with
the layout (the ends that make the 100 worst change), and none of the flows
reaches none.

All 73 paths that carried hold buffers in the release 1.3 run of 406608e
(build ``c16``) start at input ports: ``ftq_`` ports into the splitter's
input registers and its unit gate, ``fill_valid`` into the fill unit's port
registers, and ``ftq_valid`` into the fill unit's gate and
``fill_ahead_mask``. Their hold comes from the port budget. The
specification's limits hold each input's ``-min`` at 0 at most, counted from
the port registers' mean clock arrival, and at FF the
5% derates (early on that reference, late at the capturing register) open
about 30 ps on some 320 ps of latency, to which the 8 ps hold uncertainty and
the flop's hold time add. A register clocked at the mean thus needs 45 to
60 ps at FF between the port and its data pin, which is three to five
``BUFx2`` and 100 to 180 ps at SS. Where the port's path is the register's
only path into its data pin (``fill_valid`` as the enable of the port
registers, ``ftq_valid`` through ``accept`` into the input registers), the
short path is the setup path, and no branch of its own exists. Clocking
those registers earlier would take the delay off them, but the budget counts
from the mean of the same registers, so moving all of them moves the mean
with them; moving some is bounded by the port skew limit (55.6 ps) and by
the top's mean register arrival, which is 9.6 ps from the partitions' (9.8 ps
in the release 1.3 run) against the 10 ps allowed. Sampled ends at FF (``in_row[1][0]``, ``in_mask[2]``,
``in_last_parcel[3]``, ``port_data[227]``, ``fill_ahead_mask[5]``) kept 29
to 58 ps of hold behind their buffers (``func``, ``bist`` and ``shift``
within 1.4 ps of each other) against the repair's 10 ps: the buffers came
from repair on placement parasitics, and the ECO took back only those on
paths under 60 ps of setup.

Two more trials, each on the release 1.3 RTL and partition:

=====================================================================  ==============================
change                                                                 100 worst setup paths at SS
=====================================================================  ==============================
the routed ECO taking back buffers on every path under 140 ps of       241 on 68 paths, 8,727.4 ps
setup (the ECO alone on the ``c16`` route): 158 taken back, then 137
put back by the repair after it; not taken
the port pads, the branch step and the first repair round keeping      196 on 69 paths, 7,225.1 ps
170 ps of setup, above the band of the 100 worst paths (was 60, 60
and 150/90 ps; full top flow, build ``t17``); taken
=====================================================================  ==============================

In the ``t17`` trial the branch step put 161 buffers on short paths' own
branches after the clock tree and left 17 ends with no branch to spare.
Flat timing stayed within the margins (setup +50.9 ps between registers,
+54.4 ps at the ports; hold +18.9 and +15.9 ps at FF, +14.5 ps in
``shift``), and the router's overflow after the tree was 51 gcell edges
(63 before).

The release 1.3 run (commit 37e3ebc, build ``c18``) has the flow of the
``t17`` trial and its figures: 196 hold buffers on 69 of the top's 100
worst paths (7,225.1 ps), all of them from input ports (40 from
``ftq_start``, 16 from ``fill_valid``, 11 from ``ftq_valid``, one each from
``ftq_len`` and ``ftq_hit_way``), 161 branch buffers after the clock tree
with 17 ends left that had no branch to spare, and 13 buffers taken back by
the routed ECO. The partition keeps one buffer (30.2 ps) on a path with
272 ps of slack.

The check stays a listed miss, outside ``make signoff``.

Slew after the hold ECO
-----------------------

The first clean ``make signoff`` of the release (commit f51cf22, build
``c14``) failed the top's ``electrical`` check: three pins over the 320 ps
slew limit at SS (``remap11672/C`` 341.7 ps, ``load_slew7698/A``,
``remap11533/A``), each at the end of a 160 to 175 um two-pin net along the
spine from a buffer that the ECO had already sized up twice. The ECO now
times its result on the extracted wires, and a pin still over the limit
gets a repeater at the middle of its wire, with the two halves routed
again. On that layout it put five ``BUFx4`` repeaters and left no miss,
setup +46.1 ps and hold +15.4 ps in its view. The ECO also keeps hold
buffers whose nets span over 40 um, so that taking one back never leaves a
driver a long wire.

The release 1.3 run
-------------------

``make signoff`` of commit 37e3ebc from a clean checkout (build ``c18``) is
the release run: it ended with 0 steps failed, SIGNOFF PASS at both levels
(28 and 30 checks). The release runs (``--release``, from 0a8b954) passed
at both levels on the same layouts (29 and 31 checks), ``make eco-drill`` ended with
0 of 7 steps failed, and ``make handoff`` passed its view comparison (largest
difference 5.5 ps, ``fill_data`` at SS). The figures are in the release
notes, section Release 1.3, and the sign-off excerpts in
``ifu_bank_signoff.txt`` and ``ifu_top_signoff.txt``.

The release's first design, commit 406608e, took three runs of ``make
signoff`` from clean checkouts. The first (``c15``) gave SIGNOFF PASS at
both levels (28 and 30 checks) but lost three own-check steps and the
drill's last sign-off to a full disk. In the second (``c16``), the top's
sign-off step was killed by the machine for memory (the kernel's
out-of-memory killer, with the release run and the drill's top sign-off
running beside it), and the IR sum after it found no top report; both
passed when run again by hand in the same build. The third, from a
checkout of 9e38f3a (records only since 406608e; build ``c17``), ended
with 0 steps failed and SIGNOFF PASS
at both levels, on layouts that are the same files as ``c16``'s. The
release runs, the drill and the hand-off of 406608e passed on the ``c16``
layouts. 37e3ebc then changed the top's hold repair (J2), which is why the
release run is ``c18``.
