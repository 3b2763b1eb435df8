# Moneywort-IFU

Moneywort-IFU is the fetch block splitter and instruction-cache bank scheduler
of a server core, built in ASAP7 for a 0.9 GHz core clock. It takes one fetch
block per cycle from the fetch target queue, cuts it into up to five 32-byte
chunk reads for eight cache banks, and returns the chunks to decode in order as
64-byte windows. The top level `ifu_top` holds the splitter, fill receive,
reassembly, AXI4-Lite control and status, the memory-test sequencer and the
clocks. The bank partition `ifu_bank` is hardened once and placed eight times
(`u_bank0` to `u_bank7`), each with two 256x128 and six 32x46 macros, 64 in all.

<img src="runs/ifu_top_final.png" width="480" alt="Routed top level: eight partitions in two rows around the spine">

Both levels give **SIGNOFF PASS** on the layouts that `make signoff` builds
from a clean checkout of commit b97a29d (release 1.4), a run that ended with
0 steps failed, and again in the release runs (`--release`) on the same
layouts. The top is a rectangle of 470.016 x 237.6 um, 1.98:1, with its
units placed by the data flow and its slot data buses built as chains that
cross each cut between columns once. Every own check in `make signoff`
passes, flat timing with the ports included. Both levels carry spare-cell
clusters, and `ID[7:0]` is a metal revision; the ECO drill shows a
metal-only fix at both levels on these layouts. Three items stay listed:
global-route overflow of one track on 25 gcell edges along the top's spine,
hold buffers on setup-critical paths (`make hold-on-setup`), and the scan
inputs' setup, which the flow times at the core clock as sign-off's `func`
mode does. The run
record is [runs/index.rst](runs/index.rst), and the figures of the latest
release run are on one generated page,
[doc/figures.rst](doc/figures.rst). The specification is in
[doc/](doc/index.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the notes for chip integration
in [doc/integration.rst](doc/integration.rst).

## Targets and results

Every figure below comes from that `make signoff` run of release 1.4
(build `c20`; sign-off reports in `build/signoff/ifu_bank` and
`build/signoff/ifu_top`, own checks as named), unless the row names another
run. SS is 0.63 V, 100 C with 5% OCV; hold is also checked at FF.

| target | limit | measured | check |
|---|---|---|---|
| core clock, setup, every mode, SS | 1.111 ns, slack >= 0 | partition +273.6 ps; top +55.5 ps by the partition's views; flat +71.4 ps between registers, +54.5 ps at the ports | sign-off `slack`; `make top-flat` |
| hold, every mode, FF | slack >= 0 | partition +14.8 ps; top +9.9 ps; flat +14.7 ps between registers, +10.8 ps at the ports | sign-off `slack`; `make top-flat` |
| AXI clock 450 MHz | closed | closed in `func` and `bist` | sign-off `slack` |
| port budgets (ftq 500, fill 550, dec 450, AXI 800 ps) | met | met by the partition's views and flat, +54.5 ps setup at SS, +10.8 ps hold at FF (`func` and `bist`; `shift` +11.1 ps) | sign-off `slack`; `make top-flat` |
| core clock insertion | <= 595 ps | 523.3 ps at the top's latest register, 505.7 ps at the partitions'; means 488.1 ps (top) and 491.2 ps (partitions) | `make top-clock-tree` |
| skew across partitions | <= 100 ps | 38.6 ps | `make top-clock-tree` |
| clock-pin slew at TT | <= 60 ps | partition 45.7 ps, top 54.8 ps | `make bank-measure top-clock-tree` |
| SLVT share of cells | <= 32% | partition 0.0%, top's own 5.6%, block as placed 2.5% (spares left out, the stricter count) | `make vt-share` |
| flops behind clock gates | >= 92% | partition 99.4%, top's own 98.0%, block 98.8% (spare flops counted as ungated, the stricter count) | `make gated-flops` |
| no SRAM enabled without a request | none | no macro clock edge in 6,000 idle cycles; exact macro clock and access counts in reset, idle and memory test | bench `+test=idle`, `reset`, `bist` |
| idle power, standard cells | <= 15% of full load | 1.9% (TT), 3.5% (SS) | `make power-workloads` |
| partial-load power, standard cells | <= 45% of full load | 39.8% (TT), 41.0% (SS) | `make power-workloads` |
| static IR drop, partition | <= 0.8% | 0.712% | sign-off `ir` |
| static IR drop, top | <= 1.6% | 1.088% with VDD pads at (10.5, 11) um, 1.285% at the worst of five offsets, (0, 0) um | sign-off `ir`; `make ir-offsets` |
| static IR drop, both levels | <= 2.4% at full load (3% at 1.25 times) | 1.800% at the nominal place, 1.997% at the worst offset | `make ir-sum`, `make ir-offsets` |
| throughput | 1 window per cycle | 1,000 windows per 1,000 cycles | bench `+test=workload` |
| first-window latency | <= 16 cycles | 12 cycles | bench `+test=latency` |
| top outline | about 2:1 | 470.016 x 237.6 um, 1.978:1 | `make check-floorplan` |
| channels between partitions | <= 10 um | 9.936 um | `make check-floorplan` |
| partition outline | near square | 96.336 x 93.96 um, 1.03:1 | `make check-floorplan` |
| partition utilization | 54% | 53.24% placed, 54.16% routed, spares included | `make check-floorplan`, `bank-measure` |
| die area goals | partition <= 9,100 um2, top <= 124,000 um2 | 9,051.7 um2 and 111,676 um2 | sign-off `goals`; `make check-floorplan` |
| scan chains | longest <= 1,345 flops (the mean plus 5%) | 16 chains of 1,280 to 1,282 flops, a load of 12.8 us at 100 MHz; the partition's 337 to 338 | `make scan-shift`, `make check-floorplan` |
| spare cells | 1 to 2% of each level's standard-cell area, a cluster near every register | partition 8 clusters, 13.5 um2 (1.32%), register to cluster at most 23.3 um (95th percentile 14.9 um); top 48 clusters, 81.2 um2 (1.20%), at most 27.1 um (12.9 um); all as placed after repair | `make spare-check` |
| routing | no violation | 0 router markers, DRC and LVS pass at both levels | sign-off `routing`, `drc`, `lvs` |
| global route | no edge over capacity | partition none; top 25 gcell edges over by 25 tracks, counted per routing layer in the top's global route log (open) | flow logs, `make congestion-maps` |
| hold delay off setup-critical paths (design review J2) | no hold buffer on the 100 worst setup paths | partition 1 buffer (30.2 ps) on a path with 272 ps of slack; top 51 buffers on 22 paths (1,754 ps), slack 58.6 to 95.7 ps (open) | `make hold-on-setup` |

The top is 1.98:1, within the specification's rectangle of about 2:1. Its
height is two partitions, the spine and two margins: the partitions are
near square at 54% around the 84 um data RAMs, and the spine is 42.12 um
because the busiest cut between columns carries 1,197 nets, with a quarter
of the kept tracks for detours and a tenth of the rest spare. The width is
the four columns, a 19.008 um west end for the splitter beside the fetch
pins and a 35.856 um east end for the window stages and the return buffer
beside the decode pins (doc/floorplan.rst, sections Top outline, Unit
placement and Spine height).

Cell counts against the plan, from the same run: the partition has 4,123
synthesized cells (6,261 placed, 128 of them spares and their ties) against
a planned 4,000 at a request queue depth of 24, the top's own logic 26,247
(39,209 placed, 768 spares and ties and 16 revision cells) against 18,000,
and the block as placed 89,297 cells against the specification's estimate
of about 178,000. The estimate is off because a bank's storage is in its
eight macros, and its logic (a 24-entry request queue, the fill path, the
slot control and the memory test) synthesizes to about 4,100 cells, not
20,000. Nothing was added to reach a size, and nothing was cut.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): function sign-off of both levels with mutants, the four-state check, the partition flow through global placement, equivalence of its netlist to the RTL, early sign-off of both levels, and the floorplan and scan target check; ends with `N passed, M failed` |
| `make bench` | the testbench on the RTL |
| `make model` | the ordering models (installs rumur; outside CI) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off runs of both (`--record`), and every own check |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both levels in `build/handoff/`, and the comparison of the top's Liberty view with its database |
| `make eco-drill` | after `make signoff`: the metal-only ECO drill of the patches in `eco/` on copies of the routed layouts, with its checks (not shipped) |
| `make power-workloads scan-shift ir-sum ir-offsets vt-share gated-flops spare-check check-floorplan` | the project's own checks, one by one |
| `make hold-on-setup RUN_NAME=... RUN_COMMIT=...` | after `make signoff`: hold buffers on each level's 100 worst setup paths (a listed miss) and their own record `runs/hold_on_setup_figures.csv`, written whether the count passes or fails |
| `make figures-page RUN_NAME=... RUN_COMMIT=...` | after `make signoff` and `make hold-on-setup`: the own checks' record `runs/release_figures.csv` and the generated page `doc/figures.rst` from it, sign-off's record and the hold count's record |
| `make top-place-report`, `make top-clock-trunk` | the top's cuts and placement paths at SS; the clock trunk's stages on the routed top |
| `make -f flow/ifu_bank/Makefile.inc bank-final bank-views` | the partition to GDS and its abstract views |
| `make -f flow/ifu_top/Makefile.inc top-final` | the top to GDS |

Required tools: the machine's `signoff` command, which is the project's
sign-off, and the tools listed in [tools/README.rst](tools/README.rst) for
synthesis, the router, the simulator and equivalence. Where `signoff` passes
a check, the project writes no check of its own for it. Build outputs go to
`build/`, best made a link to a folder under `/var/cache`.

## RTL freeze

The RTL (`rtl/`) is frozen at commit 76fd687, the last change of the sizing
step and of the port paths. Two changes were made under the freeze since,
each passing the locked testbench and sign-off's equivalence checks. In
commit b67c934 for release 1.2, `ID[7:0]` comes from eight pairs of kept tie
cells instead of a constant in the read logic, which reads the same value
(0x4D570100). In commit cab317f for release 1.4, each column's slot bus
merge is a module of its own (`rtl/top/ifu_slot_merge.sv`) that synthesis
keeps, so that the slot data buses stay the chains that the RTL describes
and cross each cut between columns once; flattened, the loop had become
trees whose partial buses crossed the busiest cut twice (design review,
row K1). The function is unchanged. A later change is made as an ECO: a
patch in `eco/` that make applies to a copy, a scripted stage on the routed
database, and a sign-off configuration of its own with the same limits, as
`make eco-drill` shows.

## What is open

- Global routing of the top leaves 25 gcell edges over the router's 25%
  reserve, by 25 tracks in all, with free tracks left (counted per routing
  layer in the global route log). They lie within about 15 um of the
  spine's south edge, beside partition 1's fill pins, under fill receive's
  west box and over partition 5's slot pins, and detailed routing closes
  them with no marker (`signoff/pending`; doc/floorplan.rst, section
  Congestion; `runs/closure_release14.rst`). The partition's global route
  ends with none.
- Hold buffers stand on setup-critical paths: `make hold-on-setup` counts
  51 on 22 of the top's 100 worst setup paths (slack 58.6 to 95.7 ps; 196 on
  69 in release 1.3) and one on the partition's (272 ps of slack), and
  fails. The paths end at the splitter's input registers, fed by the fetch
  ports, whose hold the port budget sets, and at the return buffer's output
  entries (design review, row J2; `runs/closure_release13.rst`).
- The layout flow times the scan inputs' setup at the core clock, not at
  the test clock of `shift`, because sign-off's `func` and `bist` modes time
  them at 1.111 ns too: the timer keeps the scan flops' `SI` checks under
  the scan enable's case analysis. Multicycle exceptions in the flow were
  tried and left out (design review, row K2; doc/clocking.rst, section
  Shift paths at the core clock).
- A bank's request queue never holds more than about one request when it is
  driven from the top's ports, so the full queue and the reset with 24
  requests queued are shown by the partition bench (`tests/bank/`) alone.
- The macros have typical-only timing and power views, so every figure that
  involves them is an estimate.
- The ECO drill's equivalence is sign-off's own. The project's equivalence
  tool proved the partition's ECO netlist but ended undecided on the top's
  patched RTL, as it does on the unpatched top (`tools/README.rst`).
- The top's spare clusters reach every register within 27.1 um (95th
  percentile 12.9 um), where the plan aimed at about 25 um; the farthest is
  a slot bus register of the window stages in the east end
  (`u_reasm.u_east.odd_slot[83]`).

## Release 1.4

Release 1.4 is the design of commit b97a29d (the outline and the flow in
0632720, the floorplan check's scan walk in cd65e9a and the bump array of
the new die in b97a29d). It takes four findings from a reading of release
1.3 (doc/design_review.rst, rows K1 to K4). The partition's layout is
unchanged (its DEF, netlist and parasitics are those of release 1.3), and
the locked testbench passes as it stands. The trials are in
[runs/closure_release14.rst](runs/closure_release14.rst).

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
  flow keeps the scan inputs at the core clock, as sign-off's `func` mode
  times them (see What is open).
- Clock trunk (K3). `make top-clock-trunk` lists the trunk's stages; the
  cells took four fifths of the delay, so the trunk's cells are SLVT, each
  partition gate drives its partition's pin alone, the hand-built nets have
  twice the spacing, and the partition gates are the LVT `ICGx1` again. The
  routed ECO may upsize any buffer of the top's tree for clock-pin slew,
  and its hold repair keeps 13 ps, which the fill ports need flat.
- Documents (K4). The figures that each release run changes are on one
  generated page, [doc/figures.rst](doc/figures.rst) (`make figures-page`
  from sign-off's record and the own checks' record of the run), which the
  other pages cite.

| figure | release 1.3 | release 1.4 |
|---|---|---|
| top die | 470.016 x 247.32 um, 1.90:1, 116,244 um2 | 470.016 x 237.6 um, 1.98:1, 111,676 um2 |
| busiest cut between columns | 1,577 nets (columns 2 and 3) | 1,197 nets (columns 0 and 1) |
| top's wire length (sign-off) | 958,330 um | 800,060 um |
| global-route overflow, partition and top (per routing layer) | 0, 51 edges by 52 tracks | 0, 25 edges by 25 tracks |
| standard-cell area of the top, cells as placed in the block | 7,024.1 um2, 90,843 | 6,777.2 um2, 89,297 |
| standard-cell power of the block at full load, TT, and idle and partial load | 44.62 mW, 1.8%, 40.9% | 43.53 mW, 1.9%, 39.8% |
| top's clock power at full load (sign-off) | 4.37 mW | 3.89 mW |
| flat setup at SS, between registers and at the ports | +50.9 ps, +54.4 ps | +71.4 ps, +54.5 ps |
| flat hold at FF, between registers and at the ports (`shift`) | +18.9 ps, +15.9 ps (+14.5 ps) | +14.7 ps, +10.8 ps (+11.1 ps) |
| top setup and hold by the partition's views | +47.3 ps, +17.3 ps | +55.5 ps, +9.9 ps |
| latest register, means (top, partitions), skew | 589.5 ps; 556.6, 566.4 ps; 35.2 ps | 523.3 ps; 488.1, 491.2 ps; 38.6 ps |
| `clk` to the partition clock pins | 382.7 to 385.8 ps | 299.7 to 305.2 ps |
| clock-pin slew at TT, flat top | 49.7 ps | 54.8 ps |
| SLVT share, top's own and block | 9.1%, 4.1% | 5.6%, 2.5% |
| longest scan chain, one load at 100 MHz | 2,177 flops, 21.8 us | 1,282 flops, 12.8 us |
| IR drop, top at nominal and worst offset, sum at worst | 0.942%, 1.352%, 2.064% | 1.088%, 1.285%, 1.997% |
| hold buffers on the top's 100 worst setup paths | 196 on 69 paths | 51 on 22 paths |

The top gives back 4,568 um2 of outline (3.9%) and 16.5% of its wire, and
the overflow halved. The faster trunk bought 66 ps of insertion margin
(72 ps to the 595 ps limit) and, with the chains, 20.5 ps of flat setup
between registers. It cost hold: the whole tree is earlier but the port
budgets count from the registers' mean, so the top's hold by its views fell
to +9.9 ps in `shift` at FF and the flat port hold to +10.8 ps, against the
+10 ps that flat timing aims for; the routed repair now keeps 13 ps. The
top's nominal IR drop rose to 1.088% (the die's top row of VSS pads is
gone), while the worst offset fell. The clock-pin slew at TT rose to 54.8
ps, within 60 ps. Fewer hold buffers stand on setup-critical paths (51 on
22 of the 100 worst, from 196 on 69): the 100 worst paths now lie between
58.6 and 95.7 ps of slack and are mostly the fetch ports' paths into the
splitter. The hold repair's settings are those of release 1.3 but for the
routed margin, so the change came with the new outline, the slot bus chains
and the faster trunk, which moved the setup band.

`make signoff` from a clean checkout of b97a29d (build `c20`) ended with 0
steps failed: SIGNOFF PASS at both levels (28 and 30 checks) and every own
check passing. `make eco-drill` on the `c20` layouts ended with 0 of 7 steps failed
([runs/eco_drill.rst](runs/eco_drill.rst); ECO top setup +55.5 ps and hold
+11.2 ps), and the release runs (`signoff run ... --release`, from 8055ed1,
whose changes since b97a29d are records alone) passed at both levels on the
same layouts, the partition with 29 checks and the top with 31. `make
handoff` on the same databases passed its view comparison (the top's
Liberty view within 7.5 ps of its database on all 46 ports at three
corners, largest on `axi_bready` at TT, against 15 ps). The first
clean run of the release, from cd65e9a (`c19`), built the same layouts
(identical DEF) and passed the partition's sign-off, but the top's IR check
stopped on a VSS feed point of the old die's bump array, above the new die's
straps; b97a29d writes the array again. Still open: the top's global-route
overflow (`signoff/pending`), the hold buffers on setup-critical paths
(`make hold-on-setup`) and the scan inputs' timing at the core clock.
Figures that rest on the macros' typical-only views are estimates.

Each earlier release is built by its own commit's `make signoff`: release
1.0 by 25b9cb4, 1.1 by adc41e3, 1.2 by f9a50d3, 1.3 by 37e3ebc, and the
first design of release 1.3 by 406608e.

## Release 1.3

Release 1.3 is the design of commit 37e3ebc. It lays the top out at the
specification's outline of about 2:1, places the top's units by the data
flow, and takes four findings from a reading of release 1.2
(doc/design_review.rst, rows J1 to J4). The RTL and the function are
unchanged: the locked testbench passes as it stands. The trials are in
[runs/closure_release13.rst](runs/closure_release13.rst).

- Outline. The top is 470.016 x 247.32 um (1.90:1, 116,244 um2) against the
  limits' goal of 124,000 um2, with a 19.008 um west end and a 35.856 um east
  end beside the columns; the spine stays 50.76 um, set by the busiest cut.
- Unit regions. Global placement holds each unit to a region from its pin
  edge and data flow: the splitter in the west end, control and status and
  the memory test over the AXI pins, fill receive under the fill pins, the
  window queue, pointer, window stages and return buffer in the east end,
  and the slot data buses along the spine's edges by column. The regions are
  released before repair. Scan chains take the flops of their own column.
- Clock. The register roots hang on the spine's centre, the partition gates
  are the RVT `ICGx1`, and the fill unit's gate is clocked a `BUFx2` later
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
  after the ECO gets a repeater. `make hold-on-setup` counts what is left:
  196 buffers on 69 of the top's 100 worst paths, where 406608e left 273 on
  73 (open, see below).
- Checks and records (J3, J4). `make check-floorplan` holds the aspect ratio
  and the die area goal; the documents' figures come from the release 1.3
  run or name their run.

| figure | release 1.2 | release 1.3 |
|---|---|---|
| top die | 421.2 x 247.32 um, 1.70:1, 104,171 um2 | 470.016 x 247.32 um, 1.90:1, 116,244 um2 |
| flat setup at the ports, SS | +37.4 ps | +54.4 ps |
| flat setup between registers, SS | +84.5 ps | +50.9 ps |
| flat hold, FF (registers, ports) | +16.1 ps, +15.2 ps | +18.9 ps, +14.5 ps |
| top setup and hold by the partition's views | +37.3 ps, +14.5 ps | +47.3 ps, +17.3 ps |
| partition setup and hold | +282.5 ps, +4.2 ps | +273.6 ps, +14.8 ps |
| top's registers against the partitions' (mean, SS) | 530.4 ps against 522.7 ps | 556.6 ps against 566.4 ps |
| latest register, skew across partitions | 566.7 ps, 35.6 ps | 589.5 ps, 35.2 ps |
| standard-cell area, partition and top | 988.7 um2, 6,867.8 um2 | 1,022.2 um2, 7,024.1 um2 |
| top's wire length (sign-off) | 802,400 um | 958,330 um |
| SLVT share, top's own and block | 2.4%, 1.1% | 9.1%, 4.1% |
| cells as placed, block | 86,405 | 90,843 |
| idle and partial-load power of the block, TT | 1.8%, 38.0% | 1.8%, 40.9% |
| IR drop, top at nominal and worst offset, sum at worst | 1.057%, 1.367%, 2.079% | 0.942%, 1.352%, 2.064% |
| global-route overflow, partition and top (per routing layer) | 0, 90 edges | 0, 51 edges |
| hold buffers on the top's 100 worst setup paths | 239 on 83 paths | 196 on 69 paths |
| longest scan chain | 1,282 flops | 2,177 flops |

The wider die costs 12,073 um2 of outline and 19% more wire at the top, and
the block 424 um2 more cells (33.5 um2 in each partition, mostly the hold
ECO's buffers, and 156.3 um2 at the top); the top's setup by its views and flat at the ports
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

`make signoff` from a clean checkout of 37e3ebc (build `c18`) ended with 0
steps failed: SIGNOFF PASS at both levels (28 and 30 checks) and every own
check passing. `make eco-drill` on the `c18` layouts ended with 0 of 7 steps failed
([runs/eco_drill.rst](runs/eco_drill.rst)), and the release runs (`signoff
run ... --release`, from 0a8b954, whose changes since 37e3ebc are records
alone) passed at both levels on the same layouts, the partition with 29 checks
and the top with 31. `make handoff`
on the same databases passed its view comparison (the top's Liberty view
within 5.5 ps of its database on all 46 ports at three corners, largest on
`fill_data` at SS, against 15 ps). The release's first design, 406608e,
also passed a clean `make signoff` with 0 steps failed, from a checkout of
9e38f3a (records only since 406608e; build `c17`: SIGNOFF PASS, 28 and 30
checks), after its first two runs had lost steps to a full disk (`c15`) and
to the machine's memory (`c16`). Still open: the top's global-route
overflow of one track (`signoff/pending`) and the hold buffers on
setup-critical paths (`make hold-on-setup`). Figures that rest on the
macros' typical-only views are estimates.

Each earlier release is built by its own commit's `make signoff`: release
1.0 by 25b9cb4, 1.1 by adc41e3, 1.2 by f9a50d3, and the first design of
release 1.3 by 406608e.

## Release 1.0

Release 1.0 is the design of commit 25b9cb4: its RTL, constraints, flow
and sign-off settings build both levels, and `make signoff` from a clean
checkout of it gave SIGNOFF PASS at both. The release runs
(`signoff run ... --release`, which admit nothing open) passed at both levels
on the same layouts, from commit f37d49d, whose changes since 25b9cb4 are
only make prerequisites and records: the partition with 29 checks and the
top with 31.

Release 1.0 left open flat timing with the ports at -0.5 ps, closed in
release 1.1, and global-route overflow of one track (one edge in the
partition, 128 in the top). Its figures are in the runs table.

## Release 1.1

Release 1.1 is the design of commit adc41e3. Its RTL is that of release 1.0
(frozen at 76fd687); the partition's flow and layout are unchanged, and the
top's layout flow changed where flat timing with the port budgets had read
-0.5 ps at SS. The cause and the trials are in
[runs/closure_release11.rst](runs/closure_release11.rst):

- Hold repair had put up to three buffers behind the fill port's load mux,
  and five behind the fetch port's, so the long enables (`fill_valid`,
  `ftq_valid`) paid for the short data inputs' hold. Hold delay now goes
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

| figure | release 1.0 | release 1.1 |
|---|---|---|
| flat setup at the ports, SS | -0.5 ps | +50.2 ps |
| flat setup between registers, SS | +51.5 ps | +78.7 ps |
| flat hold, FF (registers, ports) | +19.3 ps, +29.4 ps | +19.1 ps, +4.9 ps |
| top setup and hold by the partition's views | +14.3 ps, +18.4 ps | +50.3 ps, +14.2 ps |
| top's registers against the partitions' (mean, SS) | 488.0 ps against 523.1 ps | 538.3 ps against 518.5 ps |
| SLVT share, top's own and block | 0.0%, 0.0% | 2.6%, 1.2% |
| idle and partial-load power of the block, TT | 1.7%, 37.7% | 1.8%, 37.3% |
| top's global-route overflow | 128 edges | 106 edges |

Flat setup at the ports ends above the repair's aim of +30 ps. The worst
port path is now `dec_data[77]` from the return buffer, and the fetch
ports' capture registers follow at +56.3 ps. The top's registers now arrive
20 ps after the partitions', within the insertion limit (573.8 ps at the
latest register against 595 ps). The flat checks also judge the port paths
now, write the worst 20 of each kind with their clock arrivals, and admit
only the 1,171 unloaded adder carry outputs without parasitics.

`make signoff` from a clean checkout of adc41e3 gave SIGNOFF PASS at both
levels with 0 steps failed, `make handoff` and its view comparison passed (the top's Liberty view within
8.8 ps of its database on all 46 ports at three corners, against 15 ps),
and the release runs (`signoff run ... --release`, from 6d751dc, whose
changes since adc41e3 are records and `signoff/pending` alone) passed at both
levels on the same layouts, the partition with 29 checks and the top with 31. Still open: the global-route overflow of one track, listed in
`signoff/pending`. The partition and top databases, GDS, netlists and the
views of `make handoff` from that run are the hand-off. Figures that rest on
the macros' typical-only views are estimates.

## Release 1.2

Release 1.2 is the design of commit f9a50d3. It makes the block ready for
metal-only ECOs, shows that with a drill at each level, and fixes four
findings from a reading of release 1.1 (doc/design_review.rst, rows I1 to
I4). The function that ships is unchanged: the locked testbench passes as it
stands, `ID` included. The trials are in
[runs/closure_release12.rst](runs/closure_release12.rst) and the drill in
[runs/eco_drill.rst](runs/eco_drill.rst).

- Spare cells. Both levels carry clusters of 16 spare cells (inverters and
  buffers of two strengths, NAND2, NOR2, AOI21, OAI21, AO22, XOR2 and a scan
  flop) with two tie cells, 8 in the partition and 48 in the top's spine,
  centred on the registers. Every input is tied low, outputs are open, and
  the flop's clock and scan pins are tied inactive. They are fixed, kept from
  repair and the clock tree, left out of the scan chains, and in the
  netlists, GDS and SPEF (the partition's LEF and Liberty views are
  abstracts and hold no cells).
  `make spare-check` shows them unchanged from their placement in the final
  layouts (integration notes, section Spare cells and the metal revision).
- Metal revision. `ID[7:0]` comes from eight tie-high and tie-low pairs beside
  the register read logic, each bit on its tie-low cell, so a revision moves
  wires only.
- Clock balance. The top's register roots have feed buffers of their own from
  the spine's centre. The top's registers arrive 7.7 ps after the partitions'
  (530.4 against 522.7 ps), where release 1.1 had 19.8 ps, and the latest
  arrives at 566.7 ps.
- Port hold. The hold ECO repairs to the repair's 10 ps margin, and port
  paths still under 45 ps of setup after it go to SLVT with a second hold
  repair. Flat hold at the ports is +15.2 ps at FF.

| figure | release 1.1 | release 1.2 |
|---|---|---|
| flat setup at the ports, SS | +50.2 ps | +37.4 ps |
| flat setup between registers, SS | +78.7 ps | +84.5 ps |
| flat hold, FF (registers, ports) | +19.1 ps, +4.9 ps | +16.1 ps, +15.2 ps |
| top setup and hold by the partition's views | +50.3 ps, +14.2 ps | +37.3 ps, +14.5 ps |
| partition setup and hold | +285.7 ps, +5.5 ps | +282.5 ps, +4.2 ps |
| top's registers against the partitions' (mean, SS) | 538.3 ps against 518.5 ps | 530.4 ps against 522.7 ps |
| latest top register, skew across partitions | 573.8 ps, 41.7 ps | 566.7 ps, 35.6 ps |
| standard-cell area, partition and top | 980.3 um2, 6,735.3 um2 | 988.7 um2, 6,867.8 um2 |
| cells as placed, block | 84,579 | 86,405 |
| SLVT share, top's own and block | 2.6%, 1.2% | 2.4%, 1.1% |
| idle and partial-load power of the block, TT | 1.8%, 37.3% | 1.8%, 38.0% |
| global-route overflow, partition and top (per routing layer) | 1, 106 edges | 0, 90 edges |

The spares cost 189.4 um2 of cells in the block (13.5 um2 in each
partition, 81.2 um2 in the top), 1,792 cells with their ties, and by the kit's Liberty
about 0.1 uW of leakage at TT (1.5 uW at SS) for the block, against 41.8 mW
at full load. Setup at the ports fell from +50.2 to +37.4 ps, above the
+30 ps the repair aims for. Earlier top registers move the budgets' mean
toward the input ports' capture registers, and the hold delay at the full
10 ps margin sits partly in cones that the fetch ports share.

`make eco-drill` on the layouts of that run changed the revision to 1, made
one change of the register block at the top (a memory test start needs the
strobe of its mask's byte) and one in the partition (a start is taken only
in the BIST select and between sweeps), each as a patch in `eco/` with its
reason, from spare cells and the tie pairs alone. Sign-off on the ECO layouts
passed every check it ran: the base layers frozen against the base layout
(no cell added, removed, moved or resized), the ECO netlist equal to the
patched RTL and its synthesis, timing in every mode and corner, routing,
DRC and LVS. The GDS layers below M1 are equal between base and ECO layouts
by a layer XOR, which found the move on a copy with one cell moved. The
testbench is not run on the drill: the locked bench holds the base function
(it expects `ID` to read 0x4D570100), and the equivalence to the patched RTL
stands for it.

`make signoff` from a clean checkout of f9a50d3 gave SIGNOFF PASS at both
levels with 0 steps failed. `make handoff` and its view comparison passed on
the same databases (the top's Liberty view within 9.6 ps of its database on
all 46 ports at three corners, against 15 ps). `make eco-drill` ended with 0
of 7 steps failed ([runs/eco_drill.rst](runs/eco_drill.rst)). The release
runs (`signoff run ... --release`, from 7bba837, whose changes since f9a50d3
are the drill, pictures and records alone) passed at both levels on the same
layouts, the partition with 29 checks and the top with 31. Still open: the
top's global-route overflow of one track, listed in `signoff/pending`. The
partition and top databases, GDS, netlists and the views of `make handoff`
from that run are the hand-off. Figures that rest on the macros' typical-only
views are estimates.
