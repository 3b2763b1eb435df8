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
from a clean checkout of commit 59d436a (release 1.6, build `c30`, 0 steps
failed), with the power and IR checks taken at full load, and again in the
release runs (`--release`) on the same layouts. These layouts ship, at metal
revision 0 (`ID` reads 0x4D570100). Every own check in `make signoff`
passes, flat timing with the ports included. Both levels carry spare-cell
clusters and `ID[7:0]` is a metal revision, so a fix can be made in metal
alone, as the ECO drill shows on these layouts. Four items stay listed under
What is open: global-route overflow at both levels, hold buffers on
setup-critical paths, the scan inputs' setup, which the flow times at the
core clock, and the top's Liberty view of five AXI outputs.

The runs are recorded in [Runs](runs/index.rst), the figures of the latest
release run are on one generated page, [Release figures](doc/figures.rst),
and each release's changes and sign-off runs are in the
[Release notes](doc/releases.rst). The specification is in
[doc/](doc/index.rst), the ports and registers in the
[Interface specification](doc/interface.rst), and the notes for chip
integration in the [Integration notes](doc/integration.rst).

## Targets and results

Every figure below comes from that `make signoff` run of release 1.6
(build `c30`; sign-off reports in `build/signoff/ifu_bank` and
`build/signoff/ifu_top`, own checks as named), unless the row names another
run. SS is 0.63 V, 100 C with 5% OCV; hold is also checked at FF. Power and
IR drop are at full load, the workload's window of 2,935 to 7,383 ns.

| target | limit | measured | check |
|---|---|---|---|
| core clock, setup, every mode, SS | 1.111 ns, slack >= 0 | partition +283.5 ps; top +50.7 ps by the partition's views; flat +41.5 ps between registers, +50.0 ps at the ports | sign-off `slack`; `make top-flat` |
| hold, every mode, FF | slack >= 0 | partition +17.7 ps; top +10.7 ps; flat +16.8 ps between registers, +7.2 ps at the ports | sign-off `slack`; `make top-flat` |
| AXI clock 450 MHz | closed | closed in `func` and `bist` | sign-off `slack` |
| port budgets (ftq 500, fill 550, dec 450, AXI 800 ps) | met | met by the partition's views and flat, +50.0 ps setup at SS, +7.2 ps hold at FF (`func` and `bist`; `shift` +4.3 ps) | sign-off `slack`; `make top-flat` |
| core clock insertion | <= 595 ps | 542.3 ps at the top's latest register, 508.9 ps at the partitions'; means 503.0 ps (top) and 494.8 ps (partitions) | `make top-clock-tree` |
| skew across partitions | <= 100 ps | 38.2 ps | `make top-clock-tree` |
| clock-pin slew at TT | <= 60 ps | partition 45.8 ps, top 53.0 ps | `make bank-measure top-clock-tree` |
| SLVT share of cells | <= 32% | partition 0.0%, top's own 6.4%, block as placed 2.8% (spares counted) | `make vt-share` |
| flops behind clock gates | >= 92% | partition 99.4%, top's own 98.0%, block 98.8% (spare flops counted as ungated, the stricter count) | `make gated-flops` |
| no SRAM enabled without a request | none | no macro clock edge in 6,000 idle cycles; exact macro clock and access counts in reset, idle and memory test | bench `+test=idle`, `reset`, `bist` |
| idle power, standard cells | <= 15% of full load | 2.0% (TT), 3.7% (SS) | `make power-workloads` |
| partial-load power, standard cells | <= 45% of full load | 39.9% (TT), 41.1% (SS) | `make power-workloads` |
| static IR drop at full load, partition | <= 0.8% (target 0.72%) | 0.459% VDD, 0.450% VSS | sign-off `ir`; `make ir-sum` |
| static IR drop at full load, top | <= 1.6% (target 1.44% at the nominal place) | 0.774% with VDD pads at (10.5, 11) um, 1.208% at the worst of five offsets, (17.5, 40) um | sign-off `ir`; `make ir-offsets` |
| static IR drop, both levels | <= 2.4% at full load (3% at 1.25 times; target 2.16%) | 1.233% at the nominal place, 1.667% at the worst offset | `make ir-sum` |
| outputs in reset | at reset values, no transfer taken, from the first cycle of the internal reset | met in every cycle of six resets with windows owed and AXI transfers waiting, in both AXI phases | bench `+test=reset` |
| throughput | 1 window per cycle | 1,000 windows per 1,000 cycles | bench `+test=workload` |
| first-window latency | <= 16 cycles | 12 cycles | bench `+test=latency` |
| top outline | about 2:1 | 470.016 x 237.6 um, 1.978:1 | `make check-floorplan` |
| channels between partitions | <= 10 um | 9.936 um | `make check-floorplan` |
| partition outline | near square | 96.336 x 93.96 um, 1.03:1 | `make check-floorplan` |
| partition utilization | 54% | 53.23% placed, 54.15% routed, spares included | `make check-floorplan`, `bank-measure` |
| die area goals | partition <= 9,100 um2, top <= 124,000 um2 | 9,051.7 um2 and 111,676 um2 | sign-off `goals`; `make check-floorplan` |
| scan chains | longest <= 1,345 flops (the mean plus 5%) | 16 chains of 1,280 to 1,282 flops, a load of 12.8 us at 100 MHz; the partition's 337 to 338 | `make scan-shift`, `make check-floorplan` |
| spare cells | 1 to 2% of each level's standard-cell area, a cluster near every register | partition 8 clusters, 13.5 um2 (1.32%), register to cluster at most 23.4 um (95th percentile 14.8 um); top 48 clusters, 81.2 um2 (1.19%), at most 20.0 um (13.1 um) | `make spare-check` |
| routing | no violation | 0 router markers, DRC and LVS pass at both levels | sign-off `routing`, `drc`, `lvs` |
| global route | no edge over capacity | partition 15 gcell edges over by 15 tracks; top 59 edges by 59 tracks, counted per routing layer in each global route log (open) | flow logs, `make congestion-maps` |
| hold delay off setup-critical paths (design review J2) | no hold buffer on the 100 worst setup paths | partition none; top 57 buffers on 41 paths (2,086 ps), slack 43.4 to 101.5 ps (open; its own record) | `make hold-on-setup` |

The outline is derived in Floorplan and budgets (sections Top outline, Unit
placement and Spine height), and the cell counts against the plan are in
the specification, section Planned sizes.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): function sign-off of both levels with bench, coverage and mutants, the four-state check, the partition flow to global placement, equivalence of its netlist to the RTL, early sign-off of both levels, and the floorplan and scan check; ends with `N passed, M failed` |
| `make bench` | the testbench on the RTL |
| `make model` | the ordering models (installs rumur; outside CI) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off runs of both (`--record`), and every own check |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both levels in `build/handoff/`, and the comparison of the top's Liberty view with its database |
| `make eco-drill` | after `make signoff`: the metal-only ECO drill of the patches in `eco/` on copies of the routed layouts, with its checks (not shipped) |
| `make power-workloads scan-shift ir-offsets ir-sum ir-maps vt-share gated-flops spare-check check-floorplan` | the own checks, one by one (`ir-maps` draws drop maps) |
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
step and of the port paths. Three changes were made under the freeze since,
each passing the testbench and sign-off's equivalence checks. In
commit b67c934 for release 1.2, `ID[7:0]` comes from eight pairs of kept tie
cells instead of a constant in the read logic, which reads the same value
(0x4D570100). In commit cab317f for release 1.4, each column's slot bus
merge is a module of its own (`rtl/top/ifu_slot_merge.sv`) that synthesis
keeps, so that the slot data buses stay chains that cross each cut between
columns once (design review, row K1). Neither changes the function. In
commit 7ad3fc8 for release 1.6, `dec_valid` and the AXI slave's readys and
valids are masked with the internal reset (interface specification, section
Clocks and reset), and the top was laid out again. A later change can be
made as an ECO: a patch in `eco/` that make applies to a copy, a scripted
stage on the routed database, and a sign-off configuration of its own with
the same limits, as `make eco-drill` shows on the release 1.6 layouts
(commit 59d436a). The drill's three patches are not shipped, and neither
`make signoff` nor the landing checks apply them.

## What is open

- Global routing leaves gcell edges over the router's 25% reserve: the top
  59 near the spine's south edge, the partition 15 at its register files'
  channel mouths. Detailed routing closes both with no marker
  (`signoff/pending`; Floorplan and budgets, section Congestion).
- `make hold-on-setup` fails. It counts 57 hold buffers on 41 of the top's
  100 worst setup paths (slack 43.4 to 101.5 ps) and none on the
  partition's. The paths end at the splitter's input
  registers, fed by the fetch ports, whose hold the port budget sets, and
  at the return buffer's output entries (design review, row J2).
- The layout flow times the scan inputs' setup at the core clock, not at
  the test clock of `shift`, because sign-off's `func` and `bist` modes time
  them at 1.111 ns too (design review, row K2).
- Driven from the top's ports, a bank's request queue never holds more than
  about one request, so the full queue and the reset with 24 requests
  queued are shown by the partition bench alone.
- The macros have typical-only views, so every figure that involves them
  is an estimate.
- The ECO drill's equivalence is sign-off's own. The project's equivalence
  tool proved the partition's ECO netlist but ended undecided on the top's
  patched RTL, as it does on the unpatched top (`tools/README.rst`).
- `make handoff` fails its comparison of the top's Liberty view with the
  database at SS and TT on the five masked AXI outputs. Their view arcs
  follow the reset register's path and not the slave registers' later one,
  so the view's setup is up to 53 ps early at SS (Integration notes,
  section Comparison of the view with the full database).

## Releases

- 1.0, commit 25b9cb4: the first layouts to pass sign-off at both levels.
- 1.1, commit adc41e3: flat timing at the ports closed (-0.5 to +50.2 ps).
- 1.2, commit f9a50d3: spare cells, the metal revision and the ECO drill.
- 1.3, commit 37e3ebc: the 2:1 outline and the top's units placed by the
  data flow.
- 1.4, commit b97a29d: slot bus chains, a lower spine, balanced scan chains
  and a faster clock trunk.
- 1.5, commit c957f61: static IR drop signed off at full load, both power
  grids strengthened.
- 1.6, commit 59d436a: every output held by the reset at its reset value
  from the first cycle of the internal reset.

Each release's changes, its figures against the release before and the runs
that signed it off are in the [Release notes](doc/releases.rst).
