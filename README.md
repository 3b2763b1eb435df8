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

[[F:status.summary=Both levels give SIGNOFF PASS]] in one `make signoff` run
from a clean checkout of commit [[F:final.commit=8ac5258]], and every one of
the project's own checks passes ([[F:final.run=runs/index.rst, row "make signoff"]]).
The specification is in [doc/](doc/index.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the notes for chip integration
in [doc/integration.rst](doc/integration.rst).

## Targets and results

Every figure below comes from that `make signoff` run at commit
[[F:final.commit=8ac5258]] (sign-off reports in `build/signoff/ifu_bank` and
`build/signoff/ifu_top`, own checks as named), unless the row names another
run. SS is 0.63 V, 100 C with 5% OCV; hold is also checked at FF.

| target | limit | measured | check |
|---|---|---|---|
| core clock, setup, every mode, SS | 1.111 ns, slack >= 0 | partition [[F:bank.setup_slack_ps=+270.0]] ps; top [[F:top.setup_slack_ps=+30.4]] ps by the partition's views; flat [[F:top.flat_setup_regs_ps=+104.4]] ps between registers, [[F:top.flat_setup_ports_ps=+17.9]] ps with the ports | sign-off `slack`; `make top-flat` |
| hold, every mode, FF | slack >= 0 | partition [[F:bank.hold_slack_ps=+4.7]] ps; top [[F:top.hold_slack_ps=+11.5]] ps; flat [[F:top.flat_hold_ps=+18.4]] ps | sign-off `slack`; `make top-flat` |
| AXI clock 450 MHz | closed | closed in `func` and `bist` | sign-off `slack` |
| port budgets (ftq 500, fill 550, dec 450, AXI 800 ps) | met | met by the partition's views and flat | sign-off `slack`; `make top-flat` |
| core clock insertion | <= 595 ps | [[F:top.clock_insertion_ps=532.8]] ps | `make top-clock-tree` |
| skew across partitions | <= 100 ps | [[F:top.bank_skew_ps=22.8]] ps | `make top-clock-tree` |
| clock-pin slew at TT | <= 60 ps | partition [[F:bank.clock_slew_tt_ps=48.0]] ps, top [[F:top.clock_slew_tt_ps=48.3]] ps | `make bank-measure top-clock-tree` |
| SLVT share of cells | <= 32% | partition [[F:bank.slvt_pct=0.0]]%, top's own [[F:top.slvt_pct=0.0]]%, block as placed [[F:block.slvt_pct=0.0]]% | `make vt-share` |
| flops behind clock gates | >= 92% | partition [[F:bank.gated_pct=100.0]]%, top's own [[F:top.gated_pct=98.5]]%, block [[F:block.gated_pct=99.3]]% | `make gated-flops` |
| no SRAM enabled without a request | none | no macro clock edge in 6,000 idle cycles; exact macro clock and access counts in reset, idle and memory test | bench `+test=idle`, `reset`, `bist` |
| idle power, standard cells | <= 15% of full load | [[F:block.idle_power_pct=1.7]]% (TT), [[F:power.idle_ss_pct=2.8]]% (SS) | `make power-workloads` |
| partial-load power, standard cells | <= 45% of full load | [[F:block.partial_power_pct=37.4]]% (TT), [[F:power.partial_ss_pct=38.2]]% (SS) | `make power-workloads` |
| static IR drop, partition | <= 0.8% | [[F:bank.ir_drop_pct=0.712]]% | sign-off `ir` |
| static IR drop, top | <= 1.6% | [[F:top.ir_drop_pct=1.377]]% at the nominal bump place, [[F:top.ir_worst_pct=1.400]]% at the worst offset measured | sign-off `ir`; `make ir-offsets` |
| static IR drop, both levels | <= 2.4% at full load (3% at 1.25 times) | [[F:block.ir_sum_pct=2.089]]% | `make ir-sum` |
| throughput | 1 window per cycle | [[F:top.bench_window_rate=1,000]] windows per 1,000 cycles | bench `+test=workload` |
| first-window latency | <= 16 cycles | [[F:top.bench_latency_cycles=12]] cycles | bench `+test=latency` |
| top outline | about 2:1 | 421.2 x 247.32 um, 1.70:1 (see below) | `flow/ifu_top/config.mk` |
| channels between partitions | <= 10 um | 9.936 um | `make check-floorplan` |
| partition outline | near square | 96.336 x 93.96 um, 1.03:1 | `make check-floorplan` |
| partition utilization | 54% | [[F:bank.util_place_pct=53.0]]% placed, [[F:bank.util_routed_pct=53.4]]% routed | `make check-floorplan`, `bank-measure` |
| die area goals | partition <= 9,100 um2, top <= 105,000 um2 | 9,051.7 um2 and 104,171 um2 | sign-off `goals` |
| routing | no violation | 0 router markers, DRC and LVS pass at both levels | sign-off `routing`, `drc`, `lvs` |
| global route | no edge over capacity | partition [[F:bank.grt_edges_over=1]] edge, top [[F:top.grt_edges_over=106]] edges, each one track over (open) | flow logs, `make congestion-maps` |

The top is 1.70:1 against the specification's "about 2:1". Its height is two
partitions and the spine. The partitions are near square at 54% around the
84 um data RAMs, and the spine is 50.76 um because the busiest cut between
columns carries about 1,550 nets, which the die area goal of 105,000 um2 lets
grow no further. A shorter spine overflowed global routing more.

Cell counts against the plan, from the same run: the partition has
[[F:bank.synth_cells=4,123]] synthesized cells ([[F:bank.placed_cells=5,742]]
placed) against a planned 4,000 at a request queue depth of 24, the top's own
logic [[F:top.synth_cells=24,966]] ([[F:top.placed_cells=36,290]] placed)
against 18,000, and the block as placed [[F:block.placed_cells=82,226]] cells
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

- Global routing leaves [[F:bank.grt_edges_over=1]] edge in the partition and
  [[F:top.grt_edges_over=106]] in the top's spine one track over the router's
  25% reserve, with free tracks left; detailed routing closes them with no
  marker (`signoff/pending`, `runs/closure_depth24.rst`).
- A bank's request queue never holds more than about one request when it is
  driven from the top's ports, so the full queue and the reset with 24
  requests queued are shown by the partition bench (`tests/bank/`) alone.
- The macros have typical-only timing and power views, so every figure that
  involves them is an estimate.

## Release 1.0

[[F:release.text=Release 1.0 is commit (to be named).]]
