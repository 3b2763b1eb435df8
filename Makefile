# Moneywort-IFU
#
# make ci          the checks that run on every landing (see README)
# make bench       the testbench on the RTL
# make model       the ordering models (needs rumur; outside CI)
# make signoff     every level from RTL to GDS, then the sign-off runs
# make power-workloads, scan-shift, ir-sum, vt-share, spare-check
#                  the project's own checks of the final layouts
# make hold-on-setup RUN_NAME=... RUN_COMMIT=...
#                  hold buffers on each level's 100 worst setup paths (outside
#                  make signoff: the top's count is a listed miss) and their
#                  own record of the build
# make figures-page RUN_NAME=... RUN_COMMIT=...
#                  the own checks' figures of a make signoff build and the
#                  release figures page from them, sign-off's record and the
#                  hold count's record

SHELL := /bin/bash

include tools/tools.mk
include flow/ifu_bank/Makefile.inc
-include flow/ifu_top/Makefile.inc
include flow/handoff.mk
include flow/eco.mk

.PHONY: ci bench model signoff check-floorplan
.PHONY: power-workloads scan-shift ir-sum vt-share bump-array gated-flops congestion-maps ir-offsets ir-maps spare-check hold-on-setup
.PHONY: hold-on-setup-figures release-figures figures-page

ci:
	bash scripts/ci.sh

# Placed floorplan and scan chains of both levels against their targets
# The die area goals come from the levels' limits.
DIE_AREA_GOAL = $(shell python3 -c 'import tomllib, sys; print(*[g["max"] for g in tomllib.load(open(sys.argv[1], "rb")).get("goal", []) if g.get("figure") == "die_area_um2"])' $(1))
check-floorplan: bank-place-report top-place-report
	status=0; \
	$(BANK_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DEF=$(CURDIR)/$(BANK_BUILD)/ifu_bank_placed.def DIE_AREA_GOAL_UM2="$(call DIE_AREA_GOAL,signoff/ifu_bank.limits.toml)" || status=1; \
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DEF=$(CURDIR)/$(TOP_DEF) DIE_AREA_GOAL_UM2="$(call DIE_AREA_GOAL,signoff/ifu_top.limits.toml)" || status=1; \
	exit $$status

bench:
	signoff run signoff/ifu_top.toml --only lock,design,bench --out build/bench_top

model:
	command -v rumur >/dev/null || { apt-get update -qq && DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur; }
	$(MAKE) -C model model

signoff:
	bash scripts/signoff_all.sh

# Idle and partial-load power against full load, standard cells only
power-workloads:
	GATE_SIM=$(GATE_SIM) IDLE_LIMIT_PCT=15 PARTIAL_LIMIT_PCT=45 bash scripts/power_workloads.sh build/checks/power

# A pattern through every scan chain of both levels
scan-shift:
	GATE_SIM=$(GATE_SIM) bash scripts/scan_shift.sh bank build/checks/scan_bank
	GATE_SIM=$(GATE_SIM) bash scripts/scan_shift.sh top build/checks/scan_top

# The levels' static IR drops add: 3% at 1.25 times full load is 2.4% at full
# load. The targets keep a tenth of each share for a 1.0 GHz grade, and the sum
# takes the top at the worst of the bump offsets below.
IR_REPORTS ?= build/signoff/ifu_bank/report.json build/signoff/ifu_top/report.json
IR_TARGETS ?= 0.72:1.44:2.16
IR_OFFSET_REPORTS = $(foreach offset,$(IR_OFFSETS),build/signoff/ir_$(subst :,_,$(offset))/report.json)
ir-sum:
	tclsh scripts/ir_sum.tcl 2.4 $(IR_TARGETS) $(IR_REPORTS) $(IR_OFFSET_REPORTS)

# SLVT share of the partition, of the top's own cells and of the block as
# placed (the top's own cells and its eight partitions), each within 32%.
# The databases are read as they are, so a finished flow is not remade.
VT_SHARE_BANK_DB ?= build/ifu_bank/results/asap7/ifu_bank/base/6_final.odb
VT_SHARE_TOP_DB  ?= build/ifu_top/results/asap7/ifu_top/base/6_final.odb
VT_SHARE_DIR     ?= build/checks/vt_share
SLVT_LIMIT_PCT   ?= 32
vt-share:
	@mkdir -p $(VT_SHARE_DIR)
	@rm -f $(VT_SHARE_DIR)/ifu_bank.counts
	@set -o pipefail; status=0; \
	CHECK_DB=$(VT_SHARE_BANK_DB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) VT_COUNTS=$(VT_SHARE_DIR)/ifu_bank.counts \
	  $(OPENROAD_EXE) -no_splash -exit -threads 1 scripts/vt_share.tcl 2>&1 | tee $(VT_SHARE_DIR)/ifu_bank.log || status=1; \
	CHECK_DB=$(VT_SHARE_TOP_DB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) VT_PARTITIONS="ifu_bank $(VT_SHARE_DIR)/ifu_bank.counts" \
	  $(OPENROAD_EXE) -no_splash -exit -threads 1 scripts/vt_share.tcl 2>&1 | tee $(VT_SHARE_DIR)/ifu_top.log || status=1; \
	exit $$status

# Bump feed points of the top's sign-off, for the array's place over the
# block (VDD pad centres from the die's lower left corner)
BUMP_X0 ?= 10.5
BUMP_Y0 ?= 11
bump-array:
	tclsh scripts/bump_array.tcl $(BUMP_X0) $(BUMP_Y0) signoff/ifu_top_bumps.toml

# Flops behind clock gates in the partition, the top's own and the block as
# placed, each at least 92%
GATED_DIR ?= build/checks/gated_flops
gated-flops:
	@mkdir -p $(GATED_DIR)
	@set -o pipefail; status=0; \
	CHECK_DB=$(VT_SHARE_BANK_DB) GATED_LIMIT_PCT=92 GATED_COUNTS=$(GATED_DIR)/ifu_bank.counts \
	  $(OPENROAD_EXE) -no_splash -exit -threads 1 scripts/gated_flops.tcl 2>&1 | tee $(GATED_DIR)/ifu_bank.log || status=1; \
	CHECK_DB=$(VT_SHARE_TOP_DB) GATED_LIMIT_PCT=92 \
	  $(OPENROAD_EXE) -no_splash -exit -threads 1 scripts/gated_flops.tcl 2>&1 | tee $(GATED_DIR)/ifu_top.log || status=1; \
	CHECK_DB=$(VT_SHARE_TOP_DB) GATED_LIMIT_PCT=92 GATED_PARTITIONS="ifu_bank $(GATED_DIR)/ifu_bank.counts" \
	  $(OPENROAD_EXE) -no_splash -exit -threads 1 scripts/gated_flops.tcl 2>&1 | tee $(GATED_DIR)/block.log || status=1; \
	exit $$status

# Spare clusters of both levels against the record that their placement
# wrote: mix, area, distance from the registers, and nothing changed since.
# SPARE_BANK_DB, SPARE_TOP_DB and SPARE_*_RECORD take another database or record.
SPARE_DIR         ?= build/checks/spares
SPARE_BANK_DB     ?= $(CURDIR)/build/ifu_bank/results/asap7/ifu_bank/base/6_final.odb
SPARE_TOP_DB      ?= $(CURDIR)/build/ifu_top/results/asap7/ifu_top/base/6_final.odb
SPARE_BANK_RECORD ?= $(dir $(SPARE_BANK_DB))spares.txt
SPARE_TOP_RECORD  ?= $(dir $(SPARE_TOP_DB))spares.txt
spare-check:
	@mkdir -p $(SPARE_DIR)
	@set -o pipefail; status=0; \
	$(BANK_FLOW) run NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=check_spares \
	  CHECK_DB=$(SPARE_BANK_DB) SPARE_RECORD=$(SPARE_BANK_RECORD) > $(SPARE_DIR)/ifu_bank.log 2>&1 || status=1; \
	grep "^spares:" $(SPARE_DIR)/ifu_bank.log || status=1; \
	$(TOP_FLOW) run NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=check_spares \
	  CHECK_DB=$(SPARE_TOP_DB) SPARE_RECORD=$(SPARE_TOP_RECORD) > $(SPARE_DIR)/ifu_top.log 2>&1 || status=1; \
	grep "^spares:" $(SPARE_DIR)/ifu_top.log || status=1; \
	exit $$status

# Maps of the gcell edges that global routing leaves over capacity, for
# both levels. The router writes its report only when some edge is over,
# so a report older than the clock tree stage is none.
PYTHON_EXE ?= python3
CONGESTION_LEF := $(FLOW_HOME)/platforms/asap7/lef
congestion-maps:
	@for level in ifu_bank ifu_top; do \
	  base=build/$$level/results/asap7/$$level/base; \
	  report=build/$$level/reports/asap7/$$level/base/congestion.rpt; \
	  [ -f $$report ] && [ $$report -nt $$base/4_cts.odb ] || report=none; \
	  $(PYTHON_EXE) scripts/congestion_map.py build/$$level/$${level}_final.def $$report runs/$${level}_congestion.png \
	    $(CONGESTION_LEF)/fakeram_256x128.lef $(CONGESTION_LEF)/fakeregfile_32x46.lef build/ifu_bank/views/ifu_bank.lef || exit 1; \
	done

# Top's IR drop with the chip's bump array at the nominal place and at the
# offsets where one rail keeps only four pad rows (VSS from y = 14.3 to
# 33 um, VDD from 39.3 to 58 um) or VDD eight pad columns
IR_OFFSETS ?= 10.5:11 17.5:15 30:30 17.5:40 0:0
ir-offsets:
	bash scripts/ir_offsets.sh build/checks/ir_offsets 1.6 $(IR_OFFSETS)

# Static IR drop maps of both levels from sign-off's ir results, on the
# same 0 to 1.6% scale so the two pictures compare directly
IR_MAP_DIR ?= build/checks/ir_maps
KIT_LEF    := $(FLOW_HOME)/platforms/asap7/lef
ir-maps:
	@mkdir -p $(IR_MAP_DIR)
	$(PYTHON_EXE) scripts/ir_map.py build/signoff/ifu_bank build/ifu_bank/ifu_bank_final.def $(IR_MAP_DIR)/ifu_bank.png \
	  $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeregfile_32x46.lef
	$(PYTHON_EXE) scripts/ir_map.py build/signoff/ifu_top build/ifu_top/ifu_top_final.def $(IR_MAP_DIR)/ifu_top.png \
	  $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeregfile_32x46.lef build/ifu_bank/views/ifu_bank.lef

# The records name the make signoff run whose build they read
define need_run
@[ -n "$(RUN_NAME)" ] && [ -n "$(RUN_COMMIT)" ] || \
  { echo "$@: FAIL, give RUN_NAME and RUN_COMMIT of the make signoff run"; exit 1; }
endef

# Hold buffers on the 100 worst setup paths of each level at SS in func,
# none allowed: hold delay belongs on the short path's own branch.
# HOLD_CHECK_BANK_DB, HOLD_CHECK_TOP_DB (and their .spef beside them) take
# other databases. The figures are recorded whether the count passes or
# not, since the top's is a listed miss, and the target still fails with it.
HOLD_CHECK_DIR     ?= build/checks/hold_on_setup
HOLD_CHECK_BANK_DB ?= $(CURDIR)/build/ifu_bank/results/asap7/ifu_bank/base/6_final.odb
HOLD_CHECK_TOP_DB  ?= $(CURDIR)/build/ifu_top/results/asap7/ifu_top/base/6_final.odb
HOLD_CHECK_VARS    := RUN_SCRIPT=$(CURDIR)/scripts/hold_on_setup.tcl CHECK_CORNER=slow HOLD_SETUP_PATHS=100 HOLD_ON_SETUP_LIMIT=0
hold-on-setup:
	$(need_run)
	@mkdir -p $(HOLD_CHECK_DIR)
	@set -o pipefail; status=0; \
	$(BANK_FLOW) run NUM_CORES=4 RUN_LOG_NAME_STEM=check_hold_on_setup $(HOLD_CHECK_VARS) \
	  CHECK_DB=$(HOLD_CHECK_BANK_DB) CHECK_SPEF=$(basename $(HOLD_CHECK_BANK_DB)).spef \
	  CHECK_SDC=$(CURDIR)/constraints/ifu_bank/func.sdc > $(HOLD_CHECK_DIR)/ifu_bank.log 2>&1 || status=1; \
	grep "^hold on setup\|^  " $(HOLD_CHECK_DIR)/ifu_bank.log || status=1; \
	$(TOP_FLOW) run NUM_CORES=4 RUN_LOG_NAME_STEM=check_hold_on_setup $(HOLD_CHECK_VARS) \
	  CHECK_DB=$(HOLD_CHECK_TOP_DB) CHECK_SPEF=$(basename $(HOLD_CHECK_TOP_DB)).spef \
	  CHECK_SDC=$(CURDIR)/constraints/ifu_top/func.sdc > $(HOLD_CHECK_DIR)/ifu_top.log 2>&1 || status=1; \
	grep "^hold on setup\|^  " $(HOLD_CHECK_DIR)/ifu_top.log || status=1; \
	$(HOLD_FIGURES) || status=1; \
	exit $$status

# Record of the hold count's logs, on its own since make signoff does not run it
HOLD_FIGURES = python3 scripts/release_figures.py --hold-on-setup --logs $(HOLD_CHECK_DIR) \
  --run "$(RUN_NAME)" --commit $(RUN_COMMIT) $(FIGURES_BUILD)
hold-on-setup-figures:
	$(need_run)
	$(HOLD_FIGURES)

# Figures of the own checks in a make signoff build, then the release
# figures page from them, sign-off's record and the hold count's record.
# The page names the run, so its name and commit must be given
# (FIGURES_BUILD takes another build).
FIGURES_BUILD ?= build
release-figures:
	python3 scripts/release_figures.py $(FIGURES_BUILD)

figures-page: release-figures
	$(need_run)
	python3 scripts/figures_page.py --run "$(RUN_NAME)" --commit $(RUN_COMMIT)
