Release notes
=============

Each release of Moneywort-IFU is the design of one commit. ``make signoff``
builds both levels from a clean checkout of that commit and runs sign-off
and the project's own checks, and the release runs (``signoff run ...
--release``) sign off the same layouts again, from the commit that each
section names. Each section gives the release's commit, what changed, its
figures against the release before, and the runs that signed it off. The
figures of the latest release run are on the page Release figures, and the
trials behind each release are in its run record.

Release 1.6
-----------

Release 1.6 is the design of commit 59d436a. It holds every output that the
interface specification lists as low during reset at its reset value from
the first cycle of the internal reset. The partition's layout is that of
release 1.5 (its DEF, netlist and parasitics are unchanged), and the top was
laid out again from the changed RTL. The trials are in the run record
Release 1.6.

- Reset (commit 7ad3fc8). ``dec_valid`` and the AXI slave's ``axi_awready``,
  ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are
  masked with the internal reset, as ``ftq_ready`` and ``fill_credit``
  already were, and the handshakes behind them use the masked values. In
  release 1.5 decode could take a window, and the slave take or answer a
  transfer, in the first one or two cycles of the reset. The exit from reset
  is unchanged.
- Port paths (commit 64b8d67). The masks give the AXI outputs one core cycle
  less the port budget. Repair had buffered their pin nets through the west
  end, because the south row has no cell rows, and the five paths stood at
  +7.2 to +21.6 ps. Their pin nets are now held from repair, and the port
  buffers drive the straight wires to the pins.
- Testbench. The reset run checks every output held by the reset in each
  cycle from the first of the internal reset, in six resets with windows
  owed and AXI transfers waiting, in both phases of ``clk_axi_en``. The rule
  that AXI outputs change only at AXI edges lets the readys and valids fall
  at the start of the reset.
- Landing checks. The partition's function step runs its bench, coverage
  and mutants. The floorplan check measures the widest channel between
  partitions and the partition's aspect ratio, and its die area and scan
  chain items fail on an outline of 0 and on a chain with no flop.
- Documents. The interface specification states the outcomes that it left
  open (reset values, starts and drops of the memory test, a read and a
  write of one register at one edge, the count of ``FILLS``, withdrawn
  offers, address wrap) and the AXI slave's first edges after reset.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (c23)
     - release 1.6 (c30)
   * - top setup and hold by the partition's views
     - +32.0 ps, +15.2 ps
     - +50.7 ps, +10.7 ps
   * - flat setup at SS, between registers and at the ports
     - +69.9 ps, +33.3 ps
     - +41.5 ps, +50.0 ps
   * - flat hold at FF, between registers and at the ports (``shift``)
     - +15.5 ps, +13.2 ps (+11.9 ps)
     - +16.8 ps, +7.2 ps (+4.3 ps)
   * - latest register, means (top, partitions), skew
     - 558.7 ps; 505.8, 495.2 ps; 38.4 ps
     - 542.3 ps; 503.0, 494.8 ps; 38.2 ps
   * - clock-pin slew at TT, partition and flat top
     - 45.8 ps, 46.3 ps
     - 45.8 ps, 53.0 ps
   * - top drop at the nominal place, VDD and VSS; worst offset; sum
     - 0.671%, 0.808%; 1.224%; 1.683%
     - 0.692%, 0.774%; 1.208%; 1.667%
   * - top power with its partitions, full load
     - 350.44 mW
     - 350.12 mW
   * - standard-cell power of the block at full load, TT, idle and partial
     - 44.29 mW, 1.9%, 40.8%
     - 43.91 mW, 2.0%, 39.9%
   * - SLVT share, top's own and block
     - 7.1%, 3.1%
     - 6.4%, 2.8%
   * - top spares, register to cluster at most (95th percentile)
     - 27.9 um (12.8 um)
     - 20.0 um (13.1 um)
   * - global-route overflow, partition and top (per routing layer)
     - 15, 63 edges
     - 15, 59 edges
   * - wire of the top (sign-off)
     - 804,354 um
     - 810,344 um
   * - hold buffers on the top's 100 worst setup paths
     - 202 on 58 paths
     - 57 on 41 paths
   * - top's Liberty view against its database (``make handoff``)
     - within 7.8 ps at three corners
     - five AXI outputs 31.5 to 53.3 ps early at SS, 18.8 to 27.2 ps at TT

The top was laid out again from the changed RTL, so its netlist and
placement changed with it. Its setup by the partition's views rose to
+50.7 ps and its flat port setup to +50.0 ps, while flat hold at the ports
fell to +7.2 ps (+4.3 ps in ``shift``). Its registers now arrive 8.2 ps
after the partitions' on average, within the 10 ps aim, and its spare
clusters reach every register within 20.0 um, within the plan's 25 um. The
five masked AXI outputs keep +73.1 ps of setup in the flow's timing. The
top's Liberty view gives each of them one clock-to-output arc, which follows
the reset register's path and not the slave registers' later one, so ``make
handoff`` fails its comparison at SS and TT on those five ports (listed in
the README, section What is open).

The release 1.6 run, ``make signoff`` of 59d436a in the build ``c30``,
ended with 0 steps failed and SIGNOFF PASS at both levels (partition 28
checks, top 30). On its layouts ``make eco-drill`` failed 0 of 7 steps
(ECO top +50.7/+10.7 ps, partition +283.4/+17.7 ps, 7 and 8 nets routed
again by the router, 9 and 8 touched in sign-off's frozen check, 18 and 16
base layers equal), and ``make hold-on-setup`` failed as listed. The release
runs (``signoff run ... --release``, from 227c1ba, which adds only records to
59d436a) gave SIGNOFF PASS on the same layouts, the partition with 29 checks
and the top with 31.
The landing checks passed on a clean clone of 59d436a (8 passed, 0
failed).

Release 1.5
-----------

Release 1.5 is the design of commit c957f61. It signs off the static IR
drop where the specification defines it, at full load, and strengthens both
power grids at their cause until the drop keeps a tenth of each share for a
1.0 GHz grade. The RTL, the outline and the function are those of release
1.4, and the locked testbench passes as it stands. The trials are in the run
record Release 1.5.

- Full load (L1). The limits give sign-off's power and IR checks the
  workload's full-load stretch (2,935 to 7,383 ns of the 8,108.7 ns run).
  Until release 1.4 they averaged the whole run. On the release 1.4
  layouts the window raised the partition's power from 30.71 to 40.39 mW
  and its drop from 0.712% to 0.969%, over its limit, and the top's from
  1.088% to 1.430%. Of the partition's 40.39 mW, 38.06 mW is macro power,
  the kit Liberty's power for the activity with the specification's
  full-rate figures added, which the budgets keep as signed off.
- Partition grid. M5 straps every 2.7 um over the rows (was 5.4), so that
  the register files' clock buffers at the row ends stand within 1.35 um
  of a strap; M6 supply pins every 2.7 um (was 5.4); three pairs of M5
  straps on every register file, 1.2 um in from both edges, where pdngen
  had dropped the straps beside the edge two abutted files share.
- Top grid. M8 straps 2.0 um wide (was 1.6), M9 straps 1.36 um wide every
  4.8 um a rail (was 1.6 um every 6.25 um), so that at least three lie
  under every bump pad, and M7 pairs every 5.4 um (was 10.8). The feed
  points were generated again.
- Checks. ``make ir-sum`` reads the partition, the top at its nominal
  place and the top at every bump offset, refuses a report whose power was
  not taken over the window, and holds the targets (0.72%, 1.44%, 2.16%).
  ``make ir-maps`` draws the drop maps. The flat timing check allows the
  full adders' unused carry outputs by kind instead of a count, and the
  routed ECO gives a clock pin still too slow a buffer of its own and no
  longer upsizes the hand-built clock roots. The partition's routed hold
  repair keeps 15 ps (was 10).
- Documents (L5 to L7). The release notes moved from the README to this
  page, the verification page names each surviving mutant by the run that
  drew it and by its text, and ``make hold-on-setup`` writes its figures to
  a record of its own, which the release figures page names.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (c20)
     - release 1.5 (c23)
   * - partition power, whole run and full-load window (TT)
     - 30.71 mW, 40.39 mW
     - window only: 40.38 mW (38.06 mW macros)
   * - top power with its partitions, whole run and window
     - 266.5 mW, 349.7 mW
     - window only: 350.44 mW
   * - partition drop, VDD and VSS, at full load
     - 0.969%, 0.953% (0.712% over the whole run)
     - 0.459%, 0.450%
   * - top drop at the nominal place, VDD and VSS, at full load
     - 1.199%, 1.430% (1.088% over the whole run)
     - 0.671%, 0.808%
   * - top drop at the worst bump offset
     - 1.285% at (0, 0) over the whole run; not measured at full load
     - 1.224% at (17.5, 40)
   * - sum of the levels, nominal place and worst offset
     - 1.800%, 1.997% over the whole run; about 2.4% at the worst offset at full load
     - 1.267%, 1.683%
   * - routing resource of the partition's M5 and M6, and of the top's M7
     - 212,614; 140,192; 1,791,635
     - 193,576 (-9%); 116,592 (-17%); 1,534,399 (-14%, 7.5% used)
   * - global-route overflow, partition and top (per routing layer)
     - 0, 25 edges
     - 15, 63 edges
   * - partition setup and hold (sign-off)
     - +273.6 ps, +14.8 ps
     - +283.5 ps, +17.7 ps
   * - top setup and hold by the partition's views
     - +55.5 ps, +9.9 ps
     - +32.0 ps, +15.2 ps
   * - flat setup at SS, between registers and at the ports
     - +71.4 ps, +54.5 ps
     - +69.9 ps, +33.3 ps
   * - flat hold at FF, between registers and at the ports (``shift``)
     - +14.7 ps, +10.8 ps (+11.1 ps)
     - +15.5 ps, +13.2 ps (+11.9 ps)
   * - wire, partition and top (sign-off)
     - 70,313 um, 800,060 um
     - 71,016 um, 804,354 um
   * - latest register, means (top, partitions), skew
     - 523.3 ps; 488.1, 491.2 ps; 38.6 ps
     - 558.7 ps; 505.8, 495.2 ps; 38.4 ps
   * - clock-pin slew at TT, partition and flat top
     - 45.7 ps, 54.8 ps
     - 45.8 ps, 46.3 ps
   * - standard-cell power of the block at full load, TT, idle and partial
     - 43.53 mW, 1.9%, 39.8%
     - 44.29 mW, 1.9%, 40.8%
   * - SLVT share, top's own and block
     - 5.6%, 2.5%
     - 7.1%, 3.1%
   * - hold buffers on the top's 100 worst setup paths
     - 51 on 22 paths
     - 202 on 58 paths

Both drops and their sum now keep more than the tenth of margin a 1.0 GHz
grade needs: the partition 0.459% against 0.72%, the top 0.808% against
1.44% and the sum 1.683% at the worst offset against 2.16%. The grids cost
routing tracks: 9% of the partition's M5 and 17% of its M6, and 14% of the
top's M7. The partition's global route now leaves 15 edges over at the
mouths of its register files' channels, where release 1.4 stood at 106%.
The top's synthesis read the partition's new views, so its netlist,
placement and tree changed with them: its overflow rose to 63 edges in the
same places as before (13 in the first run of the new grid, c21), its setup
by the partition's views fell to +32.0 ps, its hold buffers on the worst
setup paths rose to 202, and its registers now arrive 10.6 ps after the
partitions' on average, where 10 ps was the aim. The routed ECO gave two
clock gates a buffer of their own for their slew, which made the top's
latest register 558.7 ps. Flat timing keeps the release's margins at the
ports, +33.3 ps of setup and +11.9 ps of hold at the least.

The release 1.5 run, ``make signoff`` of c957f61 in the build ``c23``,
ended with 0 steps failed and SIGNOFF PASS at both levels (partition 28
checks, top 30). On its layouts ``make eco-drill`` failed 0 of 7 steps
(ECO top +31.9/+15.2 ps, partition +283.4/+17.7 ps, 7 and 8 nets routed
again by the router, 9 and 8 touched in sign-off's frozen check, 18 and 16
base layers equal), ``make handoff`` compared the top's
views within 7.8 ps (``axi_rready``, SS) against 15 ps, and ``make
hold-on-setup`` failed as listed. The release runs (``signoff run ...
--release``, from e62d84b, which adds only records to c957f61) gave
SIGNOFF PASS on the same layouts, the partition with 29 checks and the top
with 31. Two earlier runs of the
release (c21 and c22) are in its run record.

Release 1.4
-----------

Release 1.4 is the design of commit b97a29d (the outline and the flow in
0632720, the floorplan check's scan walk in cd65e9a and the bump array of
the new die in b97a29d). It takes four findings from a reading of release
1.3 (design review, rows K1 to K4). The partition's layout is
unchanged (its DEF, netlist and parasitics are those of release 1.3), and
the locked testbench passes as it stands. The trials are in
the run record Release 1.4.

- Slot bus structure (K1). Each column's slot bus merge is a module that
  synthesis keeps (commit cab317f), so each row's bus is a chain, west to
  east, and crosses every cut between columns once, 552 nets for both rows,
  where the tree of release 1.3 put 1,104 on the cut between columns 2 and
  3.
- Spine and outline (K1). The unit regions stand off the cuts (fill
  receive over the spine of columns 1 and 2, control and status west of
  the channel between columns 0 and 1 with the AXI and test pins beside it),
  the broadcast's drivers and the lockup latches join their units, and the
  slot bands are 12.96 um. The busiest cut carries 1,197 nets, which needs
  40.3 um of spine with a quarter of the kept tracks for detours and a tenth
  of the rest spare; the spine is 42.12 um and the die 470.016 x 237.6 um.
- Scan (K2). The top's flops are cut evenly along the serpentine again, and
  the latches where a chain enters its partition stand at its pins. The
  flow keeps the scan inputs at the core clock, as sign-off's ``func`` mode
  times them (listed in the README, section What is open).
- Clock trunk (K3). ``make top-clock-trunk`` lists the trunk's stages; the
  cells took four fifths of the delay, so the trunk's cells are SLVT, each
  partition gate drives its partition's pin alone, the hand-built nets have
  twice the spacing, and the partition gates are the LVT ``ICGx1`` again. The
  routed ECO may upsize any buffer of the top's tree for clock-pin slew,
  and its hold repair keeps 13 ps, which the fill ports need flat.
- Documents (K4). The figures that each release run changes are on one
  generated page, Release figures (``make figures-page``
  from sign-off's record and the own checks' record of the run), which the
  other pages cite.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - top die
     - 470.016 x 247.32 um, 1.90:1, 116,244 um²
     - 470.016 x 237.6 um, 1.98:1, 111,676 um²
   * - busiest cut between columns
     - 1,577 nets (columns 2 and 3)
     - 1,197 nets (columns 0 and 1)
   * - top's wire length (sign-off)
     - 958,330 um
     - 800,060 um
   * - global-route overflow, partition and top (per routing layer)
     - 0, 51 edges by 52 tracks
     - 0, 25 edges by 25 tracks
   * - standard-cell area of the top, cells as placed in the block
     - 7,024.1 um², 90,843
     - 6,777.2 um², 89,297
   * - standard-cell power of the block at full load, TT, and idle and partial load
     - 44.62 mW, 1.8%, 40.9%
     - 43.53 mW, 1.9%, 39.8%
   * - top's clock power at full load (sign-off)
     - 4.37 mW
     - 3.89 mW
   * - flat setup at SS, between registers and at the ports
     - +50.9 ps, +54.4 ps
     - +71.4 ps, +54.5 ps
   * - flat hold at FF, between registers and at the ports (``shift``)
     - +18.9 ps, +15.9 ps (+14.5 ps)
     - +14.7 ps, +10.8 ps (+11.1 ps)
   * - top setup and hold by the partition's views
     - +47.3 ps, +17.3 ps
     - +55.5 ps, +9.9 ps
   * - latest register, means (top, partitions), skew
     - 589.5 ps; 556.6, 566.4 ps; 35.2 ps
     - 523.3 ps; 488.1, 491.2 ps; 38.6 ps
   * - ``clk`` to the partition clock pins
     - 382.7 to 385.8 ps
     - 299.7 to 305.2 ps
   * - clock-pin slew at TT, flat top
     - 49.7 ps
     - 54.8 ps
   * - SLVT share, top's own and block
     - 9.1%, 4.1%
     - 5.6%, 2.5%
   * - longest scan chain, one load at 100 MHz
     - 2,177 flops, 21.8 us
     - 1,282 flops, 12.8 us
   * - IR drop, top at nominal and worst offset, sum at worst
     - 0.942%, 1.352%, 2.064%
     - 1.088%, 1.285%, 1.997%
   * - hold buffers on the top's 100 worst setup paths
     - 196 on 69 paths
     - 51 on 22 paths

The top gives back 4,568 um² of outline (3.9%) and 16.5% of its wire, and
the overflow halved. The faster trunk bought 66 ps of insertion margin
(72 ps to the 595 ps limit) and, with the chains, 20.5 ps of flat setup
between registers. It cost hold: the whole tree is earlier but the port
budgets count from the registers' mean, so the top's hold by its views fell
to +9.9 ps in ``shift`` at FF and the flat port hold to +10.8 ps, against the
+10 ps that flat timing aims for; the routed repair now keeps 13 ps. The
top's nominal IR drop rose to 1.088% (the die's top row of VSS pads is
gone), while the worst offset fell. The clock-pin slew at TT rose to 54.8
ps, within 60 ps. Fewer hold buffers stand on setup-critical paths (51 on
22 of the 100 worst, from 196 on 69): the 100 worst paths now lie between
58.6 and 95.7 ps of slack and are mostly the fetch ports' paths into the
splitter. The hold repair's settings are those of release 1.3 but for the
routed margin, so the change came with the new outline, the slot bus chains
and the faster trunk, which moved the setup band.

Cell counts against the plan, from the same run: the partition has 4,123
synthesized cells (6,261 placed, 128 of them spares and their ties) against
a planned 4,000 at a request queue depth of 24, the top's own logic 26,247
(39,209 placed, 768 spares and ties and 16 revision cells) against 18,000,
and the block as placed 89,297 cells against the specification's estimate
of about 178,000. The estimate is off because a bank's storage is in its
eight macros, and its logic (a 24-entry request queue, the fill path, the
slot control and the memory test) synthesizes to about 4,100 cells, not
20,000. Nothing was added to reach a size, and nothing was cut.

``make signoff`` from a clean checkout of b97a29d (build ``c20``) ended with 0
steps failed: SIGNOFF PASS at both levels (28 and 30 checks) and every own
check passing. ``make eco-drill`` on the ``c20`` layouts ended with 0 of 7 steps failed
(the run record Metal-only ECO drill of release 1.4; ECO top setup +55.5 ps and hold
+11.2 ps), and the release runs (``signoff run ... --release``, from 8055ed1,
whose changes since b97a29d are records alone) passed at both levels on the
same layouts, the partition with 29 checks and the top with 31. ``make
handoff`` on the same databases passed its view comparison (the top's
Liberty view within 7.5 ps of its database on all 46 ports at three
corners, largest on ``axi_bready`` at TT, against 15 ps). The first
clean run of the release, from cd65e9a (``c19``), built the same layouts
(identical DEF) and passed the partition's sign-off, but the top's IR check
stopped on a VSS feed point of the old die's bump array, above the new die's
straps; b97a29d writes the array again. Still open: the top's global-route
overflow (``signoff/pending``), the hold buffers on setup-critical paths
(``make hold-on-setup``) and the scan inputs' timing at the core clock.
Figures that rest on the macros' typical-only views are estimates.

Each earlier release is built by its own commit's ``make signoff``: release
1.0 by 25b9cb4, 1.1 by adc41e3, 1.2 by f9a50d3, 1.3 by 37e3ebc, and the
first design of release 1.3 by 406608e.

Release 1.3
-----------

Release 1.3 is the design of commit 37e3ebc. It lays the top out at the
specification's outline of about 2:1, places the top's units by the data
flow, and takes four findings from a reading of release 1.2
(design review, rows J1 to J4). The RTL and the function are
unchanged: the locked testbench passes as it stands. The trials are in
the run record Release 1.3.

- Outline. The top is 470.016 x 247.32 um (1.90:1, 116,244 um²) against the
  limits' goal of 124,000 um², with a 19.008 um west end and a 35.856 um east
  end beside the columns; the spine stays 50.76 um, set by the busiest cut.
- Unit regions. Global placement holds each unit to a region from its pin
  edge and data flow: the splitter in the west end, control and status and
  the memory test over the AXI pins, fill receive under the fill pins, the
  window queue, pointer, window stages and return buffer in the east end,
  and the slot data buses along the spine's edges by column. The regions are
  released before repair. Scan chains take the flops of their own column.
- Clock. The register roots hang on the spine's centre, the partition gates
  are the RVT ``ICGx1``, and the fill unit's gate is clocked a ``BUFx2`` later
  for its port-driven enable.
- Partition hold (J1). The partition gets a hold ECO on its routed,
  extracted wires: +14.8 ps at FF in its own sign-off, where it was +4.2 ps.
- Hold and setup (J2). Hold repair first buffers each short path's own
  branch where 170 ps of setup is left after the buffer, above the band of
  the 100 worst setup paths, then repairs in a round that keeps 170 ps and
  last at the flow's 30 ps; the port pads keep 170 ps too (commit 37e3ebc,
  where 406608e, the release's first design, kept 60 ps and rounds of 150
  and 90 ps). The routed ECO takes back hold buffers that setup-critical
  paths carry and hold no longer needs; a pin still over the slew limit
  after the ECO gets a repeater. ``make hold-on-setup`` counts what is left:
  196 buffers on 69 of the top's 100 worst paths, where 406608e left 273 on
  73 (open, see below).
- Checks and records (J3, J4). ``make check-floorplan`` holds the aspect ratio
  and the die area goal; the documents' figures come from the release 1.3
  run or name their run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - top die
     - 421.2 x 247.32 um, 1.70:1, 104,171 um²
     - 470.016 x 247.32 um, 1.90:1, 116,244 um²
   * - flat setup at the ports, SS
     - +37.4 ps
     - +54.4 ps
   * - flat setup between registers, SS
     - +84.5 ps
     - +50.9 ps
   * - flat hold, FF (registers, ports)
     - +16.1 ps, +15.2 ps
     - +18.9 ps, +14.5 ps
   * - top setup and hold by the partition's views
     - +37.3 ps, +14.5 ps
     - +47.3 ps, +17.3 ps
   * - partition setup and hold
     - +282.5 ps, +4.2 ps
     - +273.6 ps, +14.8 ps
   * - top's registers against the partitions' (mean, SS)
     - 530.4 ps against 522.7 ps
     - 556.6 ps against 566.4 ps
   * - latest register, skew across partitions
     - 566.7 ps, 35.6 ps
     - 589.5 ps, 35.2 ps
   * - standard-cell area, partition and top
     - 988.7 um², 6,867.8 um²
     - 1,022.2 um², 7,024.1 um²
   * - top's wire length (sign-off)
     - 802,400 um
     - 958,330 um
   * - SLVT share, top's own and block
     - 2.4%, 1.1%
     - 9.1%, 4.1%
   * - cells as placed, block
     - 86,405
     - 90,843
   * - idle and partial-load power of the block, TT
     - 1.8%, 38.0%
     - 1.8%, 40.9%
   * - IR drop, top at nominal and worst offset, sum at worst
     - 1.057%, 1.367%, 2.079%
     - 0.942%, 1.352%, 2.064%
   * - global-route overflow, partition and top (per routing layer)
     - 0, 90 edges
     - 0, 51 edges
   * - hold buffers on the top's 100 worst setup paths
     - 239 on 83 paths
     - 196 on 69 paths
   * - longest scan chain
     - 1,282 flops
     - 2,177 flops

The wider die costs 12,073 um² of outline and 19% more wire at the top, and
the block 424 um² more cells (33.5 um² in each partition, mostly the hold
ECO's buffers, and 156.3 um² at the top); the top's setup by its views and flat at the ports
gained, and the IR drop fell slightly, since the bump array now covers a wider die.
More paths went to SLVT (the top's own 9.1% of its cells, within 32%).
Flat setup between registers fell to +50.9 ps on the slot buses' enables,
which run from the east end to column 1 and back. The top's registers now
arrive 9.8 ps before the partitions' on average, within 10 ps, and the
latest register is 5.5 ps inside the 595 ps limit. The hold repair change
of 37e3ebc moved the whole tree about 4 ps later than in 406608e (latest
register 584.3 ps, means 9.6 ps apart), took 6 ps of the top's setup by its
views (+53.2 ps in 406608e) and gave 1.3 ps of its hold (+16.0 ps). The scan chains take
their own column's flops, so the east end's chains are longer: a load takes
2,177 shift cycles (21.8 us at 100 MHz), where it took 1,282.

``make signoff`` from a clean checkout of 37e3ebc (build ``c18``) ended with 0
steps failed: SIGNOFF PASS at both levels (28 and 30 checks) and every own
check passing. ``make eco-drill`` on the ``c18`` layouts ended with 0 of 7 steps failed
(the run record Metal-only ECO drill of release 1.3, as committed in
e3f1ade), and the release runs (``signoff
run ... --release``, from 0a8b954, whose changes since 37e3ebc are records
alone) passed at both levels on the same layouts, the partition with 29 checks
and the top with 31. ``make handoff``
on the same databases passed its view comparison (the top's Liberty view
within 5.5 ps of its database on all 46 ports at three corners, largest on
``fill_data`` at SS, against 15 ps). The release's first design, 406608e,
also passed a clean ``make signoff`` with 0 steps failed, from a checkout of
9e38f3a (records only since 406608e; build ``c17``: SIGNOFF PASS, 28 and 30
checks), after its first two runs had lost steps to a full disk (``c15``) and
to the machine's memory (``c16``). Still open: the top's global-route
overflow of one track (``signoff/pending``) and the hold buffers on
setup-critical paths (``make hold-on-setup``). Figures that rest on the
macros' typical-only views are estimates.

Each earlier release is built by its own commit's ``make signoff``: release
1.0 by 25b9cb4, 1.1 by adc41e3, 1.2 by f9a50d3, and the first design of
release 1.3 by 406608e.

Release 1.2
-----------

Release 1.2 is the design of commit f9a50d3. It makes the block ready for
metal-only ECOs, shows that with a drill at each level, and fixes four
findings from a reading of release 1.1 (design review, rows I1 to
I4). The function that ships is unchanged: the locked testbench passes as it
stands, ``ID`` included. The trials are in
the run record Release 1.2 and the drill in
the run record Metal-only ECO drill of release 1.2, as committed in
e06efdc (the record is rewritten for each release).

- Spare cells. Both levels carry clusters of 16 spare cells (inverters and
  buffers of two strengths, NAND2, NOR2, AOI21, OAI21, AO22, XOR2 and a scan
  flop) with two tie cells, 8 in the partition and 48 in the top's spine,
  centred on the registers. Every input is tied low, outputs are open, and
  the flop's clock and scan pins are tied inactive. They are fixed, kept from
  repair and the clock tree, left out of the scan chains, and in the
  netlists, GDS and SPEF (the partition's LEF and Liberty views are
  abstracts and hold no cells).
  ``make spare-check`` shows them unchanged from their placement in the final
  layouts (integration notes, section Spare cells and the metal revision).
- Metal revision. ``ID[7:0]`` comes from eight tie-high and tie-low pairs beside
  the register read logic, each bit on its tie-low cell, so a revision moves
  wires only.
- Clock balance. The top's register roots have feed buffers of their own from
  the spine's centre. The top's registers arrive 7.7 ps after the partitions'
  (530.4 against 522.7 ps), where release 1.1 had 19.8 ps, and the latest
  arrives at 566.7 ps.
- Port hold. The hold ECO repairs to the repair's 10 ps margin, and port
  paths still under 45 ps of setup after it go to SLVT with a second hold
  repair. Flat hold at the ports is +15.2 ps at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - flat setup at the ports, SS
     - +50.2 ps
     - +37.4 ps
   * - flat setup between registers, SS
     - +78.7 ps
     - +84.5 ps
   * - flat hold, FF (registers, ports)
     - +19.1 ps, +4.9 ps
     - +16.1 ps, +15.2 ps
   * - top setup and hold by the partition's views
     - +50.3 ps, +14.2 ps
     - +37.3 ps, +14.5 ps
   * - partition setup and hold
     - +285.7 ps, +5.5 ps
     - +282.5 ps, +4.2 ps
   * - top's registers against the partitions' (mean, SS)
     - 538.3 ps against 518.5 ps
     - 530.4 ps against 522.7 ps
   * - latest top register, skew across partitions
     - 573.8 ps, 41.7 ps
     - 566.7 ps, 35.6 ps
   * - standard-cell area, partition and top
     - 980.3 um², 6,735.3 um²
     - 988.7 um², 6,867.8 um²
   * - cells as placed, block
     - 84,579
     - 86,405
   * - SLVT share, top's own and block
     - 2.6%, 1.2%
     - 2.4%, 1.1%
   * - idle and partial-load power of the block, TT
     - 1.8%, 37.3%
     - 1.8%, 38.0%
   * - global-route overflow, partition and top (per routing layer)
     - 1, 106 edges
     - 0, 90 edges

The spares cost 189.4 um² of cells in the block (13.5 um² in each
partition, 81.2 um² in the top), 1,792 cells with their ties, and by the kit's Liberty
about 0.1 uW of leakage at TT (1.5 uW at SS) for the block, against 41.8 mW
at full load. Setup at the ports fell from +50.2 to +37.4 ps, above the
+30 ps the repair aims for. Earlier top registers move the budgets' mean
toward the input ports' capture registers, and the hold delay at the full
10 ps margin sits partly in cones that the fetch ports share.

``make eco-drill`` on the layouts of that run changed the revision to 1, made
one change of the register block at the top (a memory test start needs the
strobe of its mask's byte) and one in the partition (a start is taken only
in the BIST select and between sweeps), each as a patch in ``eco/`` with its
reason, from spare cells and the tie pairs alone. Sign-off on the ECO layouts
passed every check it ran: the base layers frozen against the base layout
(no cell added, removed, moved or resized), the ECO netlist equal to the
patched RTL and its synthesis, timing in every mode and corner, routing,
DRC and LVS. The GDS layers below M1 are equal between base and ECO layouts
by a layer XOR, which found the move on a copy with one cell moved. The
testbench is not run on the drill: the locked bench holds the base function
(it expects ``ID`` to read 0x4D570100), and the equivalence to the patched RTL
stands for it.

``make signoff`` from a clean checkout of f9a50d3 gave SIGNOFF PASS at both
levels with 0 steps failed. ``make handoff`` and its view comparison passed on
the same databases (the top's Liberty view within 9.6 ps of its database on
all 46 ports at three corners, against 15 ps). ``make eco-drill`` ended with 0
of 7 steps failed (the drill's run record of release 1.2). The release
runs (``signoff run ... --release``, from 7bba837, whose changes since f9a50d3
are the drill, pictures and records alone) passed at both levels on the same
layouts, the partition with 29 checks and the top with 31. Still open: the
top's global-route overflow of one track, listed in ``signoff/pending``. The
partition and top databases, GDS, netlists and the views of ``make handoff``
from that run are the hand-off. Figures that rest on the macros' typical-only
views are estimates.

Release 1.1
-----------

Release 1.1 is the design of commit adc41e3. Its RTL is that of release 1.0
(frozen at 76fd687); the partition's flow and layout are unchanged, and the
top's layout flow changed where flat timing with the port budgets had read
-0.5 ps at SS. The cause and the trials are in
the run record Release 1.1:

- Hold repair had put up to three buffers behind the fill port's load mux,
  and five behind the fetch port's, so the long enables (``fill_valid``,
  ``ftq_valid``) paid for the short data inputs' hold. Hold delay now goes
  behind the port buffers, and hold repair leaves data nets with under 150 ps
  of setup slack alone, after the clock tree and in the routed hold ECO.
- The top's registers arrived 31 ps ahead of the partitions', which moved the
  flat mean that the budgets count from. The register roots are now driven one
  stage later, from the half buffers beside the partition gates.
- SLVT is allowed for logic and buffers in the top's repair (registers, latches
  and clock gates stay RVT and LVT). A step after the clock tree would swap
  the input ports' paths still under 60 ps to SLVT, but in the release run
  repair had left one such path with no cell to swap, so all 1,001 SLVT
  cells come from repair.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - flat setup at the ports, SS
     - -0.5 ps
     - +50.2 ps
   * - flat setup between registers, SS
     - +51.5 ps
     - +78.7 ps
   * - flat hold, FF (registers, ports)
     - +19.3 ps, +29.4 ps
     - +19.1 ps, +4.9 ps
   * - top setup and hold by the partition's views
     - +14.3 ps, +18.4 ps
     - +50.3 ps, +14.2 ps
   * - top's registers against the partitions' (mean, SS)
     - 488.0 ps against 523.1 ps
     - 538.3 ps against 518.5 ps
   * - SLVT share, top's own and block
     - 0.0%, 0.0%
     - 2.6%, 1.2%
   * - idle and partial-load power of the block, TT
     - 1.7%, 37.7%
     - 1.8%, 37.3%
   * - top's global-route overflow
     - 128 edges
     - 106 edges

Flat setup at the ports ends above the repair's aim of +30 ps. The worst
port path is now ``dec_data[77]`` from the return buffer, and the fetch
ports' capture registers follow at +56.3 ps. The top's registers now arrive
20 ps after the partitions', within the insertion limit (573.8 ps at the
latest register against 595 ps). The flat checks also judge the port paths
now, write the worst 20 of each kind with their clock arrivals, and admit
only the 1,171 unloaded adder carry outputs without parasitics.

``make signoff`` from a clean checkout of adc41e3 gave SIGNOFF PASS at both
levels with 0 steps failed, ``make handoff`` and its view comparison passed (the top's Liberty view within
8.8 ps of its database on all 46 ports at three corners, against 15 ps),
and the release runs (``signoff run ... --release``, from 6d751dc, whose
changes since adc41e3 are records and ``signoff/pending`` alone) passed at both
levels on the same layouts, the partition with 29 checks and the top with 31. Still open: the global-route overflow of one track, listed in
``signoff/pending``. The partition and top databases, GDS, netlists and the
views of ``make handoff`` from that run are the hand-off. Figures that rest on
the macros' typical-only views are estimates.

Release 1.0
-----------

Release 1.0 is the design of commit 25b9cb4: its RTL, constraints, flow
and sign-off settings build both levels, and ``make signoff`` from a clean
checkout of it gave SIGNOFF PASS at both. The release runs
(``signoff run ... --release``, which admit nothing open) passed at both levels
on the same layouts, from commit f37d49d, whose changes since 25b9cb4 are
only make prerequisites and records: the partition with 29 checks and the
top with 31.

Release 1.0 left open flat timing with the ports at -0.5 ps, closed in
release 1.1, and global-route overflow of one track (one edge in the
partition, 128 in the top). Its figures are in the runs table.
