Release 1.4: slot bus chains, a lower spine, balanced scan chains and a faster trunk
=====================================================================================

Release 1.4 takes the top's area and wire back at their cause, the slot data
buses that crossed the busiest cut twice, balances the scan chains again and
takes the clock trunk's delay down. This record gives the trials that set the
flow. Placement figures are at SS on placement parasitics
(``build/ifu_top/timing/place_cuts.txt`` of ``make top-place-report``), and
global-route figures are the router's count of gcell edges over its adjusted
capacity after the clock tree, once per routing layer, from its log. The
trials ran in the trial builds ``/var/cache/moneywort/r14`` and ``t10``, and
the scan and clock trials (k2, k3) on the release 1.3 outline in builds of
their own, each from the stage that changed.

Slot bus chains (K1)
--------------------

The RTL of the window stages ORs each row's slots in a loop, west to east,
which synthesis flattened and rebuilt as a tree: banks 0 and 2 (1 and 3)
combined over column 1 and the rest over column 3, so the cut between
columns 2 and 3 carried both buses twice. Each column's qualify-and-merge is
now a module of its own (``ifu_slot_merge``), which synthesis keeps
(``set_keep_hierarchy``), so the netlist holds the chain that the RTL
describes: column 0's qualified slot, then one merge per column, each a row
of ``AO21`` cells whose inputs are the bus from the west, the column's slot
and its read enable. A kept hierarchy was chosen over a synthesis constraint
because it holds the structure whatever the timing, and over a change of the
RTL's logic because the function is unchanged. The unit regions' rule for the
slot buses (a cell joins the band of the easternmost column in its fan-in)
puts each merge in its column's band. The locked testbench passes on the new
RTL (16 of 16), and sign-off's equivalence check covers it in the release
run.

On the release 1.3 outline the chain alone took the cut between columns 2
and 3 from 1,577 to 1,029 nets. The cut between columns 1 and 2 then became
the busiest, because fill receive's region straddled it and its own nets
crossed it. The trials that followed moved the regions off the cuts:

=================================================================  =====  =====  =====  =====  =====  ========  ===========
placement trial                                                    west   0-1    1-2    2-3    east   spine     overflow
=================================================================  =====  =====  =====  =====  =====  ========  ===========
release 1.3 run (c18)                                              160    1,383  1,337  1,577  714    50.76 um  51 (52)
1: chain, release 1.3 outline                                      135    1,206  1,362  1,029  712    50.76 um
2: fill receive in column 2's stretch, 1 um inside the cuts        178    1,250  1,739  1,098  715    39.96 um
3: 8 um inside the cuts, 6.48 um slot bands                        272    1,263  1,337  1,036  718    39.96 um
4: broadcast drivers join fill receive, lockup latches their unit  129    1,222  1,138  1,048  713    39.96 um
5: control and status west of the channel between columns 0, 1     300    1,219  1,143  1,042  710    39.96 um
6: spine 42.12 um, through the clock tree                          300    1,227  1,137  1,046  713    42.12 um  53 (53)
7: fill receive over columns 1 and 2, AXI pins off partition 1's   316    1,224  1,255  1,061  716    42.12 um  54 (54)
   pins
8: 10.8 um bands, balanced scan chains (k2)                        343    1,240  1,212  1,077  725    42.12 um  21 (21)
9: and the clock trunk of k3                                       343    1,240  1,212  1,077  725    42.12 um  52 (52)
10: 12.96 um bands, control and status 24 um wide                  379    1,225  1,189  1,073  723    42.12 um  6 (6)
11: entry latches in the slot bands, 32 um wide                    377    1,223  1,188  1,069  730    42.12 um  45 (45)
12: the same, 40 um wide                                           381    1,197  1,181  1,055  732    42.12 um  25 (25)
=================================================================  =====  =====  =====  =====  =====  ========  ===========

- The placer keeps every cell that is not a region's member out of the
  region. With fill receive's region 1 um inside the cuts (trial 2), the
  free cells around it stood at its edges, on the cuts: the broadcast's
  inverters, which want the die's middle, and the lockup latches of the
  fill flops' chains. 700 of its nets crossed the cut between columns 1
  and 2. Regions now stand 8 um inside the cuts (``TOP_CUT_MARGIN``), the
  broadcast's drivers join fill receive (the partitions' fill pins count as
  its loads), and a lockup latch between two flops of one unit joins the
  unit.
- Control and status straddled the cut between columns 0 and 1; it now
  stands west of it, 40 um wide, with the AXI and test pins over partition
  1's east edge and the west half of the channel, where the partition has no
  pins. Over partition 1's fill pins they overflowed the spine's edge
  (trial 6).
- Fill receive (1,424 um2) in column 2's stretch alone stood at 54% and
  overflowed at its corners beside the partitions' pins (trial 6). Over the
  stretches of columns 1 and 2 it stands at about 40%.
- The bus of a row is 276 wires, which need about 8.4 um of a spine edge's
  height at the kept tracks. In 6.48 um bands the wires overflowed along the
  south edge, where the odd bus, the fill broadcast to the south row and
  the partitions' pin escapes meet (trials 6 and 7). The bands are now
  12.96 um, 4.32 um of empty rows and 8.64 um of rows.

The busiest cut of trial 12, 1,197 nets, needs 40.3 um of spine with a
tenth of the kept tracks spare, and 42.12 um is the next odd multiple of
1.08 um above it (trials at 39.96 um had 1,219 to 1,240 nets, which needs
41.0 to 41.8 um). The die is 470.016 x 237.6 um (1.978:1, 111,676 um2).

Scan chains (K2)
----------------

Trial k2 (``make top-final`` on the release 1.3 outline) cut the
serpentine order of the top's flops evenly into 16, with each clock branch
kept together, and gave the flow a multicycle exception on every path into a
scan input, a lockup latch, and from a lockup latch. The chains held 1,280
to 1,282 flops (were 824 to 2,177), a load of 12.8 us, and all six flat
runs passed. On the new outline the same exceptions left the entry latches,
where a chain enters its partition, free, and the placer put them beside
the top's flops in the east end: the flat ``func`` timing at SS missed by
238.8 ps on the half-cycle path from ``scan_lockup_280`` to
``u_bank1/u_reqq.entries[14][1]/SI`` (trial 10). The ``func`` and ``bist``
modes hold ``tst_scan_en`` at 0, but the timer keeps the scan flops' ``SI``
checks under that case analysis, so these paths are timed at 1.111 ns in
sign-off's ``func`` mode too. The flow therefore times them at the core
clock as before, without the exceptions, and the entry latches and the
latches between a partition's two chains join the slot band over their
partition's column during global placement. With that (trial 11), flat
``func`` setup at SS was +48.2 ps over all paths.

Clock trunk (K3)
----------------

Trial k3 (``make top-clock-trunk`` on the release 1.3 routed top) gave the
trunk's stages at SS: the cells took 312.6 of the 386.2 ps to the farthest
partition pin and the wires 73.6 ps, on M7 up the west end and M6 along the
spine. The trunk's cells went to SLVT, each partition gate drives its
partition's clock pin alone (its two lockup latches behind a ``BUFx4``), the
hand-built nets take twice the spacing on M6 and M7, and the partition gates
are the LVT ``ICGx1`` again:

=============================================  ================  ================
figure (SS, flat, ``make top-clock-tree``)     release 1.3       trial k3
=============================================  ================  ================
partition clock pins                           382.7 to 385.8    298.9 to 301.8
latest register, top and partitions            589.5, 579.7      534.6, 502.1
means, top and partitions                      556.6, 566.4      490.8, 488.5
skew across partitions                         35.2              35.9
clock pin slew at TT, flat top                 49.7              55.4
clock power at full load, top, TT              5.586 mW          5.436 mW
=============================================  ================  ================

On the new outline the tree builder's top nets of the gated trees of fill
receive (over columns 1 and 2) and of the east end drove 160 to 270 um of
wire from one ``BUFx12``, and clock pins saw up to 66.8 ps of slew at TT
(trial 11, 59.1 ps in trial 12). Repeaters along the tree builder's long
nets (``CTS_BUF_DISTANCE``) mended the slew but delayed the top's registers
alone, and the routed ECO's slew step, which had resized only leaf buffers,
now may resize any buffer of the top's tree:

=======================================================  =========  ==============  ========  ==========  ========
trial (12.96 um bands, control and status 40 um wide)    latest     means, top and  TT clock  flat hold  overflow
                                                         register   partitions      pin slew  at FF
=======================================================  =========  ==============  ========  ==========  ========
12: as committed in the trunk change                     522.2 ps   488.3, 491.1    59.1 ps   +8.4 ps     25 (25)
13: repeaters every 60 um                                607.4 ps   542.1, 491.1    48.3 ps   -0.4 ps     28 (28)
14: repeaters every 80 um                                574.5 ps   528.9, 490.1    44.0 ps   +0.9 ps     51 (51)
15: no repeaters, the ECO resizes roots too, routed      523.3 ps   488.1, 491.2    54.8 ps   +10.8 ps    25 (25)
    hold repair at 13 ps
=======================================================  =========  ==============  ========  ==========  ========

Trial 15 is the design of the release (commit 0632720). The fill ports'
hold at FF, flat, was +8.4 ps in trial 12 on ``fill_data[231]`` into
``u_fill.port_data[231]``: the port's delay counts from the mean arrival
at 270.4 ps and the fill registers, behind the fill gate's late buffer,
arrive at 316.5 ps, while the flow's hold repair met 10 ps in its own view.
The routed repair now keeps 13 ps (``ECO_HOLD_MARGIN``).

Release run
-----------

``make signoff`` from a clean checkout of b97a29d (build ``c20``) ended with
0 steps failed, SIGNOFF PASS at both levels (28 and 30 checks). Its layouts
are those of trial 15 (the top's DEF and parasitics are identical), and the
partition's are those of release 1.3. The first clean run, of cd65e9a
(``c19``), stopped in the top's IR check:

::

   "name": "drop/VSS", "status": "error",
   "text": "power.sources: ['M9', 33.285, 236.0] lies on no wire of VSS"

The bump array of the old, 247.32 um die had a VSS pad row at y = 236 um,
above the new die's straps; ``make bump-array`` writes it again for the
237.6 um die (b97a29d).

=============================================  ================  ================
figure (release runs)                          release 1.3       release 1.4
=============================================  ================  ================
busiest cut between columns                    1,577             1,197
spine, die                                     50.76 um,         42.12 um,
                                               116,244 um2       111,676 um2
global-route overflow of the top               51 (52 tracks)    25 (25 tracks)
top's wire length, sign-off                    958,330 um        800,060 um
latest register                                589.5 ps          523.3 ps
longest scan chain                             2,177 flops       1,282 flops
flat setup SS, registers and ports             +50.9, +54.4 ps   +71.4, +54.5 ps
flat hold FF, registers and ports              +18.9, +15.9 ps   +14.7, +10.8 ps
hold buffers on the top's 100 worst paths      196 on 69         51 on 22
=============================================  ================  ================

``make hold-on-setup`` on the release layouts still fails (51 buffers on
22 paths, 1,754.0 ps; the partition's one buffer as before). The paths
with hold buffers are the fetch ports' paths into the splitter's input
registers and six of the return buffer's output entries; the slot bus
chains and the faster trunk moved the band of the 100 worst setup paths
(58.6 to 95.7 ps, where it was 50.9 to 135.7 ps), and with it most of the
hold buffers out of it.
