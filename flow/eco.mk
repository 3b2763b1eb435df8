# Metal-only ECO drill on the routed layouts of make signoff
#
# The drill reads the finished databases as they are and never calls the
# flow's stages: its targets depend on the files of make signoff.

# The steps run one at a time, each on at most ECO_DRILL_THREADS threads
ECO_DRILL_DIR     := build/eco
ECO_DRILL_THREADS := 8
ECO_DRILL_SUMMARY := $(ECO_DRILL_DIR)/summary.txt

# Patches of the RTL and the specification, applied in order to a copy of
# the sources, and the spare-cell edits that make each change in metal
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
ECO_BANK_EDITS := $(sort $(wildcard eco/*_bank_*.tcl))
ECO_TOP_EDITS  := $(sort $(filter-out $(ECO_BANK_EDITS),$(wildcard eco/*.tcl)))
ECO_SOURCE     := $(ECO_DRILL_DIR)/source

# Base and ECO results of each level
ECO_BANK_BASE    := $(BANK_RESULTS)
ECO_TOP_BASE     := $(TOP_RESULTS)
ECO_BANK_VIEWS   := $(CURDIR)/$(TOP_ROUTED_VIEWS)
ECO_BANK_WORK    := $(CURDIR)/$(ECO_DRILL_DIR)/ifu_bank
ECO_TOP_WORK     := $(CURDIR)/$(ECO_DRILL_DIR)/ifu_top
ECO_BANK_RESULTS := $(ECO_BANK_WORK)/results/asap7/ifu_bank/eco
ECO_TOP_RESULTS  := $(ECO_TOP_WORK)/results/asap7/ifu_top/eco
ECO_MOVED        := $(ECO_BANK_WORK)/results/asap7/ifu_bank/eco_moved

# The flow of each level in a variant of its own under the drill's folder.
# The top keeps the base partition's views and GDS.
ECO_BANK_FLOW  = $(BANK_FLOW) WORK_HOME=$(ECO_BANK_WORK) FLOW_VARIANT=eco NUM_CORES=$(ECO_DRILL_THREADS)
ECO_MOVED_FLOW = $(BANK_FLOW) WORK_HOME=$(ECO_BANK_WORK) FLOW_VARIANT=eco_moved NUM_CORES=$(ECO_DRILL_THREADS)
ECO_TOP_FLOW   = $(TOP_FLOW) WORK_HOME=$(ECO_TOP_WORK) FLOW_VARIANT=eco NUM_CORES=$(ECO_DRILL_THREADS) \
  TOP_BANK_VIEWS=$(ECO_BANK_VIEWS)

# Layers of the kit, and the first that routing draws on: the router's
# vias from M2 down to the cells' pins carry M1 enclosures, and it draws
# no M1 wire and no V0
ECO_LAYER_PROPERTIES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
ECO_FIRST_ROUTED     := M1

# Sign-off's checks of the change (the base layers frozen, the ECO netlist
# against the patched RTL and its synthesis), its timing checks, its
# routing check and its decks, each group in a run and a folder of its own
ECO_SIGNOFF_GROUPS := logic:frozen,rtl,equiv \
  timing:corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions \
  routing:routing decks:drc,lvs

.PHONY: eco-drill eco-source eco-route eco-bank-route eco-top-route eco-moved \
  eco-synth eco-xor eco-xor-fail \
  eco-config eco-signoff eco-bank-signoff eco-top-signoff

# Copy of the sources with every patch applied
eco-source: $(ECO_SOURCE)/applied.txt

$(ECO_SOURCE)/applied.txt: $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -a rtl designs doc constraints signoff tools $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -N -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

# ECO of one level ($(1)): the edits routed on a copy of the base database,
# then the flow's final stage and GDS merge in the variant's folder
define eco_route_level
	@mkdir -p $(3)
	rm -f $(3)/6_1_fill.odb $(3)/6_final.*
	cp $(2)/6_final.odb $(3)/base_6_final.odb
	cp $(2)/6_1_fill.sdc $(3)/6_1_fill.sdc
	$(4) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_spares.tcl RUN_LOG_NAME_STEM=eco_spares \
	  ECO_BASE_DB=$(3)/base_6_final.odb ECO_EDITS="$(foreach edit,$(5),$(CURDIR)/$(edit))"
	@[ -f $(3)/6_1_fill.odb ] || { echo "eco: FAIL, the $(1) ECO route left no database"; exit 1; }
	cp $(2)/6_final.sdc $(3)/6_final.sdc
	$(4) do-6_report
	$(4) do-gds
	@for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds; do \
	  [ -s $(3)/$$file ] || { echo "eco: FAIL, the $(1) ECO layout has no $$file"; exit 1; }; \
	done
	@echo "eco: $(1) ECO layout in $(3)"
endef

eco-bank-route: $(ECO_BANK_BASE)/6_final.odb $(ECO_BANK_BASE)/6_1_fill.sdc
	$(call eco_route_level,ifu_bank,$(ECO_BANK_BASE),$(ECO_BANK_RESULTS),$(ECO_BANK_FLOW),$(ECO_BANK_EDITS))

eco-top-route: $(ECO_TOP_BASE)/6_final.odb $(ECO_TOP_BASE)/6_1_fill.sdc $(BANK_RESULTS)/6_final.gds
	$(call eco_route_level,ifu_top,$(ECO_TOP_BASE),$(ECO_TOP_RESULTS),$(ECO_TOP_FLOW),$(ECO_TOP_EDITS))

eco-route: eco-bank-route eco-top-route

# The partition's ECO layout with one cell moved by a site, streamed by the
# flow's own GDS merge, for the XOR that must see the move
eco-moved: $(ECO_BANK_RESULTS)/6_final.odb
	@mkdir -p $(ECO_MOVED)
	rm -f $(ECO_MOVED)/6_final.*
	$(ECO_MOVED_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_moved.tcl RUN_LOG_NAME_STEM=eco_moved \
	  ECO_MOVED_DB=$(ECO_BANK_RESULTS)/6_final.odb
	$(ECO_MOVED_FLOW) do-gds
	@[ -s $(ECO_MOVED)/6_final.gds ] || { echo "eco: FAIL, no moved layout"; exit 1; }

# Synthesis of the patched RTL, which sign-off's equivalence check compares
# with the ECO netlist: the partition, and the top with the base partition's
# Liberty view
ECO_BANK_SYNTH := $(ECO_DRILL_DIR)/ifu_bank/synth
ECO_TOP_SYNTH  := $(ECO_DRILL_DIR)/ifu_top/synth

eco-synth: $(ECO_BANK_SYNTH)/ifu_bank.v $(ECO_TOP_SYNTH)/ifu_top.v

$(ECO_BANK_SYNTH)/ifu_bank.v: $(ECO_SOURCE)/applied.txt
	@mkdir -p $(@D)
	cd $(ECO_SOURCE) && ASAP7_USE_VT="$(BANK_VT)" $(SYNTH_CMD) tools/synth.tcl ifu_bank $(CURDIR)/$(@D) \
	  constraints/ifu_bank/core_clk.sdc "$(BANK_MACROS)" $(BANK_RTL) > $(CURDIR)/$(@D)/synth.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(@D)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^worst slack" $(@D)/synth_results.txt

$(ECO_TOP_SYNTH)/ifu_top.v: $(ECO_SOURCE)/applied.txt $(ECO_BANK_VIEWS)/ifu_bank_slow.lib
	@mkdir -p $(@D)
	cd $(ECO_SOURCE) && ASAP7_USE_VT="$(TOP_SYNTH_VT)" $(SYNTH_CMD) tools/synth_top.tcl ifu_top $(CURDIR)/$(@D) \
	  constraints/ifu_top/core_clk.sdc "$(ECO_BANK_VIEWS)/ifu_bank_slow.lib" $(TOP_SYNTH_RTL) \
	  > $(CURDIR)/$(@D)/synth.log 2>&1 || { tail -20 $(CURDIR)/$(@D)/synth.log; exit 1; }
	@grep -h "^cells\|^registers\|^worst slack" $(@D)/synth_results.txt

# Layers below the routing of base and ECO layouts, and of the moved copy,
# which must differ
eco-xor: $(ECO_BANK_RESULTS)/6_final.gds $(ECO_TOP_RESULTS)/6_final.gds
	@status=0; \
	$(PYTHON_EXE) scripts/eco_xor.py $(ECO_LAYER_PROPERTIES) $(ECO_FIRST_ROUTED) $(ECO_BANK_BASE)/6_final.gds \
	  $(ECO_BANK_RESULTS)/6_final.gds $(ECO_DRILL_DIR)/ifu_bank/xor.gds $(ECO_DRILL_THREADS) || status=1; \
	$(PYTHON_EXE) scripts/eco_xor.py $(ECO_LAYER_PROPERTIES) $(ECO_FIRST_ROUTED) $(ECO_TOP_BASE)/6_final.gds \
	  $(ECO_TOP_RESULTS)/6_final.gds $(ECO_DRILL_DIR)/ifu_top/xor.gds $(ECO_DRILL_THREADS) || status=1; \
	exit $$status

eco-xor-fail: $(ECO_BANK_RESULTS)/6_final.gds $(ECO_MOVED)/6_final.gds
	@set -o pipefail; if $(PYTHON_EXE) scripts/eco_xor.py $(ECO_LAYER_PROPERTIES) $(ECO_FIRST_ROUTED) \
	  $(ECO_BANK_RESULTS)/6_final.gds $(ECO_MOVED)/6_final.gds $(ECO_DRILL_DIR)/ifu_bank/xor_moved.gds \
	  $(ECO_DRILL_THREADS) | sed 's/^eco xor:/eco xor, moved copy:/'; then \
	  echo "eco: the XOR missed the moved cell"; exit 1; \
	else \
	  echo "eco: the XOR saw the moved cell, as it must"; \
	fi

# Sign-off configurations of the ECO layouts: each level's own, with every
# limit kept, the layout, design and synthesized netlist of the patched
# sources in place, and the base layers of the base layout frozen
ECO_CONFIG_DIR := $(ECO_DRILL_DIR)/config

eco-config: $(ECO_BANK_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/6_final.def eco-synth
	@mkdir -p $(ECO_CONFIG_DIR)
	python3 scripts/eco_signoff_config.py signoff/ifu_bank.toml $(ECO_DRILL_DIR)/ifu_bank/results/asap7/ifu_bank/eco/6_final.def \
	  $(ECO_DRILL_DIR)/ifu_bank/results/asap7/ifu_bank/eco/6_final.gds $(ECO_SOURCE) $(ECO_BANK_SYNTH)/ifu_bank.v \
	  $(ECO_CONFIG_DIR)/ifu_bank.toml
	python3 scripts/eco_signoff_config.py signoff/ifu_top.toml $(ECO_DRILL_DIR)/ifu_top/results/asap7/ifu_top/eco/6_final.def \
	  $(ECO_DRILL_DIR)/ifu_top/results/asap7/ifu_top/eco/6_final.gds $(ECO_SOURCE) $(ECO_TOP_SYNTH)/ifu_top.v \
	  $(ECO_CONFIG_DIR)/ifu_top.toml

# One sign-off run for each group of checks on one level ($(1)), one at a
# time, each with its own folder; every run must end PARTIAL with no check
# failed
define eco_signoff_level
	@status=0; \
	for group in $(ECO_SIGNOFF_GROUPS); do \
	  name=$${group%%:*}; \
	  out=$(ECO_DRILL_DIR)/signoff_$(1)_$$name; \
	  echo "eco: sign-off of the $(1) ECO layout, $$name"; \
	  signoff run $(ECO_CONFIG_DIR)/$(1).toml $(2) -j $(ECO_DRILL_THREADS) --only $${group#*:} --out $$out \
	    > $$out.log 2>&1; \
	  tail -1 $$out.log; \
	  python3 scripts/eco_signoff_result.py $$out/report.json $${group#*:} || status=1; \
	done; \
	exit $$status
endef

eco-bank-signoff: eco-config
	$(call eco_signoff_level,ifu_bank,)

eco-top-signoff: eco-config
	$(call eco_signoff_level,ifu_top,-D bank_views=$(TOP_ROUTED_VIEWS))

eco-signoff: eco-bank-signoff eco-top-signoff

# The whole drill after make signoff. Each step runs even when an earlier
# one failed, so that one run reports every miss.
ECO_DRILL_STEPS := eco-source eco-route eco-moved eco-synth eco-xor eco-xor-fail eco-signoff

# The summary gives each step's result and time, and the verdict lines of
# its checks.
eco-drill: $(ECO_BANK_BASE)/6_final.odb $(ECO_TOP_BASE)/6_final.odb $(ECO_BANK_VIEWS)/ifu_bank.lef
	@mkdir -p $(ECO_DRILL_DIR)/logs
	@rm -f $(ECO_DRILL_SUMMARY)
	@set -o pipefail; for step in $(ECO_DRILL_STEPS); do \
	  echo "=== eco-drill: $$step"; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step 2>&1 | tee $(ECO_DRILL_DIR)/logs/$$step.log; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	  fi; \
	  echo "$$step: $$result in $$((SECONDS - start)) s" >> $(ECO_DRILL_SUMMARY); \
	  grep -h "^eco [a-z]*: \(PASS\|FAIL\)\|^eco: .*\(as it must\|FAIL\|missed\|passed against\|ECO layout in\)" \
	    $(ECO_DRILL_DIR)/logs/$$step.log | sed 's/^/    /' >> $(ECO_DRILL_SUMMARY); \
	  echo "=== eco-drill: $$step $$result in $$((SECONDS - start)) s"; \
	done
	@echo; cat $(ECO_DRILL_SUMMARY)
	@failed=$$(grep -c "^eco-[a-z-]*: FAIL" $(ECO_DRILL_SUMMARY)); \
	echo "eco-drill: $$failed of $(words $(ECO_DRILL_STEPS)) steps failed"; [ $$failed -eq 0 ]
