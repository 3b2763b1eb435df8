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

Both levels give **SIGNOFF PASS** in whole sign-off runs on the current
layouts (`build/signoff/ifu_bank`, `build/signoff/ifu_top`, excerpts in
`runs/ifu_bank_signoff.txt` and `runs/ifu_top_signoff.txt`), and the
project's own target scripts pass. These runs were made stage by stage, not
yet by one `make signoff` from a clean checkout; the project's own open rows
are in `signoff/pending` and below. The specification is in [doc/](doc/index.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst).

## Targets and results

Figures name the run that made them (folders under `build/`, records in
`runs/`). SS is 0.63 V, 100 C with 5% OCV; hold is also checked at FF.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup, every mode, SS | 1.111 ns, slack >= 0 | partition +295 ps; top +12.6 ps (by the partition's views), flat +103 ps between registers | `signoff_bank_layout`, `signoff_top_layout`, `make top-flat` |
| hold, every mode, FF | slack >= 0 | partition +3.5 ps; top +16.4 ps, flat +17.0 ps | as above |
| AXI clock 450 MHz | closed | closed in func and bist (part of the slack above) | `signoff_top_layout` |
| port budgets (ftq 500, fill 550, dec 450, AXI 800 ps) | met | met at the top level; flat timing reads -2.6 ps on one fetch port path (see open items) | `signoff_top_layout`, `make top-flat` |
| core clock insertion | <= 595 ps | 534.3 ps (top 334 to 337 ps to the partition pins) | `make top-clock-tree` |
| skew across partitions | <= 100 ps | 44.3 ps | `make top-clock-tree` |
| clock-pin slew at TT | <= 60 ps | 54.0 ps worst | `make top-clock-tree` |
| SLVT share of cells | <= 32% | 0% in the partition (RVT and LVT only) | `bank-measure` |
| flops behind clock gates | >= 92% | partition 100%, top 98.5%, block 99.3% | `bank-measure`, `scripts/gated_flops.tcl` |
| idle power, standard cells | <= 15% of full load | 1.7% (TT), 2.7% (SS) | `make power-workloads`, routed top (runs/power_scan_ir.rst) |
| partial-load power | <= 45% of full load | 37.4% (TT), 38.1% (SS) | `make power-workloads`, routed top (runs/power_scan_ir.rst) |
| static IR drop, partition | <= 0.8% of its share | 0.730% | `signoff run ... --only power,ir` (h_power) |
| static IR drop, top | <= 1.6% | 1.309%; sum of both levels 2.039% against 2.4% | `build/signoff/ifu_top`, `make ir-sum` |
| throughput | 1000 windows per 1000 cycles | 1000 | bench `+test=workload` |
| first-window latency | <= 16 cycles | 12 | bench `+test=latency` |
| partition utilization | 54% | 54.84% | `signoff_bank_layout` |
| routing | no violation | 0 router markers at both levels; DRC and LVS pass at both levels | `signoff_*_decks` |

Sizes from the first synthesis correct the plan: the partition has 3,741 cells
at a request queue depth of 16 (3,467 at 8, 4,000 at 24) against the planned
20,000, so the depth stays at the planned 16; the top's own logic has 24,826
cells against 18,000, most of them in the 8-entry return buffer. The partition
is 92.448 x 93.96 um and the top 409.968 x 245.16 um. With 35,546 placed cells
at the top and 8 x 4,200 in the partitions, the block holds about 69,000 cells,
well below the 178,000 of the customer's estimate; nothing was added to reach
a size.

## Using the repository

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks (the test command): function sign-off of both levels with mutants, the four-state check, the partition flow through global placement, equivalence of its netlist to the RTL, early sign-off of both levels, and the floorplan and scan target check; ends with `N passed, M failed` |
| `make bench` | the testbench on the RTL |
| `make model` | the ordering models (installs rumur; outside CI) |
| `make -f flow/ifu_bank/Makefile.inc bank-final bank-views` | the partition to GDS and its abstract views |
| `make -f flow/ifu_top/Makefile.inc top-final` | the top to GDS |
| `make signoff` | every level from a clean checkout, then the sign-off runs and the project's own scripts |
| `make power-workloads scan-shift ir-sum` | the project's checks of targets that sign-off does not measure |

Required tools: the machine's `signoff` command, which is the project's
sign-off, and the tools listed in [tools/README.rst](tools/README.rst) for
synthesis, the router, the simulator and equivalence. Where `signoff` passes
a check, the project writes no check of its own for it.

Build outputs go to `build/`, best made a link to a folder under `/var/cache`.

## RTL freeze

The RTL (`rtl/`) is frozen at commit 427f885. A later change is made as an
ECO: a patch in `eco/` that make applies to a copy, a scripted stage on the
routed database, and a sign-off configuration of its own with the same limits.

## What is open

- `make signoff` has not yet been run in one go from a clean checkout; each
  of its steps has been run on the current layouts.
- Global route leaves one-track overflows (partition: the register-file
  channels; top: 40 edges in the spine), which detailed routing closes.
- Flat timing reads -2.6 ps on one port path, because the flat mean clock
  arrival includes the partitions' registers (see `runs/ifu_top_route.rst`).
- The macros have typical-only timing and power views, so every figure that
  involves them is an estimate.
