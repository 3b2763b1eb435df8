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

Both levels give **SIGNOFF PASS** in one `make signoff` run from a clean
checkout of commit adc41e3 (release 1.1), with 0 steps failed, and again in
the release runs (`--release`) on the same layouts. Every own check passes,
flat timing with the ports included. One miss stays listed: global-route
overflow of one track. The run record is [runs/index.rst](runs/index.rst). The
specification is in [doc/](doc/index.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the notes for chip integration
in [doc/integration.rst](doc/integration.rst).

## Targets and results

Every figure below comes from that `make signoff` run of release 1.1
(sign-off reports in `build/signoff/ifu_bank` and `build/signoff/ifu_top`,
own checks as named), unless the row names another run. SS is 0.63 V, 100 C with 5% OCV; hold is
also checked at FF.

| target | limit | measured | check |
|---|---|---|---|
| core clock, setup, every mode, SS | 1.111 ns, slack >= 0 | partition +285.7 ps; top +50.3 ps by the partition's views; flat +78.7 ps between registers, +50.2 ps at the ports | sign-off `slack`; `make top-flat` |
| hold, every mode, FF | slack >= 0 | partition +5.5 ps; top +14.2 ps; flat +19.1 ps between registers, +4.9 ps at the ports | sign-off `slack`; `make top-flat` |
| AXI clock 450 MHz | closed | closed in `func` and `bist` | sign-off `slack` |
| port budgets (ftq 500, fill 550, dec 450, AXI 800 ps) | met | met by the partition's views and flat, +50.2 ps setup at SS (`dec_data`), +4.9 ps hold at FF (`axi_arvalid` in `shift`) | sign-off `slack`; `make top-flat` |
| core clock insertion | <= 595 ps | 573.8 ps at the top's latest register, 537.4 ps at the partitions' | `make top-clock-tree` |
| skew across partitions | <= 100 ps | 41.7 ps | `make top-clock-tree` |
| clock-pin slew at TT | <= 60 ps | partition 45.7 ps, top 51.4 ps | `make bank-measure top-clock-tree` |
| SLVT share of cells | <= 32% | partition 0.0%, top's own 2.6%, block as placed 1.2% | `make vt-share` |
| flops behind clock gates | >= 92% | partition 100.0%, top's own 98.5%, block 99.3% | `make gated-flops` |
| no SRAM enabled without a request | none | no macro clock edge in 6,000 idle cycles; exact macro clock and access counts in reset, idle and memory test | bench `+test=idle`, `reset`, `bist` |
| idle power, standard cells | <= 15% of full load | 1.8% (TT), 3.1% (SS) | `make power-workloads` |
| partial-load power, standard cells | <= 45% of full load | 37.3% (TT), 38.3% (SS) | `make power-workloads` |
| static IR drop, partition | <= 0.8% | 0.712% | sign-off `ir` |
| static IR drop, top | <= 1.6% | 1.057% with VDD pads at (10.5, 11) um, 1.368% at the worst of five offsets, (30, 30) um | sign-off `ir`; `make ir-offsets` |
| static IR drop, both levels | <= 2.4% at full load (3% at 1.25 times) | 1.770% at the nominal place, 2.080% at the worst offset | `make ir-sum`, `make ir-offsets` |
| throughput | 1 window per cycle | 1,000 windows per 1,000 cycles | bench `+test=workload` |
| first-window latency | <= 16 cycles | 12 cycles | bench `+test=latency` |
| top outline | about 2:1 | 421.2 x 247.32 um, 1.70:1 (see below) | `flow/ifu_top/config.mk` |
| channels between partitions | <= 10 um | 9.936 um | `make check-floorplan` |
| partition outline | near square | 96.336 x 93.96 um, 1.03:1 | `make check-floorplan` |
| partition utilization | 54% | 53.1% placed, 53.65% routed | `make check-floorplan`, `bank-measure` |
| die area goals | partition <= 9,100 um2, top <= 105,000 um2 | 9,051.7 um2 and 104,171 um2 | sign-off `goals` |
| routing | no violation | 0 router markers, DRC and LVS pass at both levels | sign-off `routing`, `drc`, `lvs` |
| global route | no edge over capacity | partition 1 edge, top 106 edges, over by one track (two of them by two) with free tracks left (open) | flow logs, `make congestion-maps` |

The top is 1.70:1 against the specification's "about 2:1". Its height is two
partitions and the spine. The partitions are near square at 54% around the
84 um data RAMs, and the spine is 50.76 um because the busiest cut between
columns carries about 1,550 nets, which the die area goal of 105,000 um2 lets
grow no further. A shorter spine overflowed global routing more.

Cell counts against the plan, from the same run: the partition has
4,123 synthesized cells (5,783
placed) against a planned 4,000 at a request queue depth of 24, the top's own
logic 24,969 (38,315 placed)
against 18,000, and the block as placed 84,579 cells
against the customer's estimate of about 178,000. The estimate is off because
a bank's storage is in its eight macros, and its logic (a 24-entry request
queue, the fill path, the slot control and the memory test) synthesizes to
about 4,100 cells, not 20,000. Nothing was added to reach a size, and nothing
was cut.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): function sign-off of both levels with mutants, the four-state check, the partition flow through global placement, equivalence of its netlist to the RTL, early sign-off of both levels, and the floorplan and scan target check; ends with `N passed, M failed` |
| `make bench` | the testbench on the RTL |
| `make model` | the ordering models (installs rumur; outside CI) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off runs of both (`--record`), and every own check |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both levels in `build/handoff/`, and the comparison of the top's Liberty view with its database |
| `make power-workloads scan-shift ir-sum ir-offsets vt-share gated-flops check-floorplan` | the project's own checks, one by one |
| `make -f flow/ifu_bank/Makefile.inc bank-final bank-views` | the partition to GDS and its abstract views |
| `make -f flow/ifu_top/Makefile.inc top-final` | the top to GDS |

Required tools: the machine's `signoff` command, which is the project's
sign-off, and the tools listed in [tools/README.rst](tools/README.rst) for
synthesis, the router, the simulator and equivalence. Where `signoff` passes
a check, the project writes no check of its own for it. Build outputs go to
`build/`, best made a link to a folder under `/var/cache`.

## RTL freeze

The RTL (`rtl/`) is frozen at commit 76fd687, the last change of the sizing
step and of the port paths. A later change is made as an ECO: a patch in
`eco/` that make applies to a copy, a scripted stage on the routed database,
and a sign-off configuration of its own with the same limits.

## What is open

- Global routing leaves 1 edge in the partition and
  106 in the top's spine over the router's 25% reserve, each by one track
  (two by two), with free tracks left. Detailed routing closes them with no
  marker (`signoff/pending`, `runs/closure_depth24.rst`).
- Hold at the ports, read flat at FF, keeps +4.9 ps (`axi_arvalid` into the
  AXI read data register in `shift`). Sign-off by the partition's views gives
  +14.2 ps at the top.
- A bank's request queue never holds more than about one request when it is
  driven from the top's ports, so the full queue and the reset with 24
  requests queued are shown by the partition bench (`tests/bank/`) alone.
- The macros have typical-only timing and power views, so every figure that
  involves them is an estimate.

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
