# Hand-off views of the partition and the top level

HANDOFF_DIR          ?= build/handoff
HANDOFF_TOP_RESULTS  ?= $(TOP_RESULTS)
HANDOFF_BANK_RESULTS ?= $(BANK_RESULTS)
HANDOFF_BANK_VIEWS   ?= $(CURDIR)/$(BANK_VIEWS)
# make handoff follows make signoff and reads its databases as they are
HANDOFF_PREREQS      ?= $(BANK_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
# The view's ports may differ from the full database's by 15 ps, under half
# the 33 ps setup uncertainty: the views of the routed layouts came within
# 12 ps on every port at every corner, while a view of the wrong corner is
# off by 80 ps or more
HANDOFF_TOLERANCE_PS ?= 15
HANDOFF_THREADS      := 4
HANDOFF_RCX_RULES    := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_MODES        := func bist shift
HANDOFF_CORNERS      := slow:SS typical:TT fast:FF
HANDOFF_OPENROAD      = $(OPENROAD_EXE) -no_splash -threads $(HANDOFF_THREADS) -exit

# The top's view at each corner, as the comparison reads it
HANDOFF_VIEW_slow    ?= $(HANDOFF_DIR)/ifu_top/ifu_top_slow.lib
HANDOFF_VIEW_typical ?= $(HANDOFF_DIR)/ifu_top/ifu_top_typical.lib
HANDOFF_VIEW_fast    ?= $(HANDOFF_DIR)/ifu_top/ifu_top_fast.lib

.PHONY: handoff handoff-files handoff-compare

# Layout, netlist, parasitics and constraints of one level ($(1)), from its
# results folder ($(2)); the partition's views at the corner ($(3)) serve the
# top's timer
define handoff_level
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	@grep -q "tst_scan_in" $(HANDOFF_DIR)/$(1)/$(1).v || { echo "handoff: $(1).v has no scan input"; exit 1; }
	@for rc in max min; do \
	  echo "handoff: $(1) parasitics, $$rc RC corner"; \
	  HANDOFF_RC_CORNER=$$rc HANDOFF_ODB=$(2)/6_final.odb HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) \
	  HANDOFF_SPEF=$(CURDIR)/$(HANDOFF_DIR)/$(1)/$(1)_$$rc.spef \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_parasitics.tcl > $(HANDOFF_DIR)/$(1)/logs/parasitics_$$rc.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/logs/parasitics_$$rc.log; exit 1; }; \
	done
	@if diff -q -I '^\*DATE' $(HANDOFF_DIR)/$(1)/$(1)_max.spef $(HANDOFF_DIR)/$(1)/$(1)_min.spef > /dev/null; then \
	  echo "handoff: $(1) parasitics at max and min are the same: the kit has one set of extraction rules"; \
	else \
	  echo "handoff: $(1) parasitics at max and min differ"; \
	fi
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: $(1) constraints, $$mode"; \
	  HANDOFF_LIBS="$(call top_corner_libs,SS) $(3)" HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef \
	  HANDOFF_SDC=constraints/$(1)/$$mode.sdc HANDOFF_SDC_OUT=$(CURDIR)/$(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/logs/sdc_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/logs/sdc_$$mode.log; exit 1; }; \
	done
endef

handoff-files: $(HANDOFF_PREREQS)
	$(call handoff_level,ifu_bank,$(HANDOFF_BANK_RESULTS),)
	cp $(HANDOFF_BANK_VIEWS)/ifu_bank.lef $(foreach corner,slow typical fast,$(HANDOFF_BANK_VIEWS)/ifu_bank_$(corner).lib) \
	  $(HANDOFF_DIR)/ifu_bank/
	$(call handoff_level,ifu_top,$(HANDOFF_TOP_RESULTS),$(HANDOFF_BANK_VIEWS)/ifu_bank_slow.lib)
	sed '/^set_driving_cell/d' $(TOP_SDC) > $(HANDOFF_DIR)/ifu_top/logs/ifu_top_views.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  name=$${corner%%:*}; \
	  libs="$(call top_corner_libs,SS)"; \
	  [ $$name = typical ] && libs="$(call top_corner_libs,TT)"; \
	  [ $$name = fast ] && libs="$(call top_corner_libs,FF)"; \
	  echo "handoff: ifu_top views, $$name corner"; \
	  HANDOFF_CORNER=$$name HANDOFF_LIBS="$$libs $(HANDOFF_BANK_VIEWS)/ifu_bank_$$name.lib" \
	  HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
	  HANDOFF_SDC=$(CURDIR)/$(HANDOFF_DIR)/ifu_top/logs/ifu_top_views.sdc HANDOFF_VIEW_DIR=$(CURDIR)/$(HANDOFF_DIR)/ifu_top \
	  $(HANDOFF_OPENROAD) flow/scripts/top_views.tcl > $(HANDOFF_DIR)/ifu_top/logs/views_$$name.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/ifu_top/logs/views_$$name.log; exit 1; }; \
	done

# The top's ports timed on its Liberty view and on its full database, in
# functional mode at each corner
HANDOFF_COMPARE = $(HANDOFF_OPENROAD) scripts/view_compare.tcl
HANDOFF_COMPARE_DIR := $(HANDOFF_DIR)/compare

define handoff_compare
	@mkdir -p $(HANDOFF_COMPARE_DIR)
	@misses=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  name=$${corner%%:*}; \
	  libs="$(call top_corner_libs,SS)"; \
	  [ $$name = typical ] && libs="$(call top_corner_libs,TT)"; \
	  [ $$name = fast ] && libs="$(call top_corner_libs,FF)"; \
	  view=$(HANDOFF_VIEW_slow); \
	  [ $$name = typical ] && view=$(HANDOFF_VIEW_typical); \
	  [ $$name = fast ] && view=$(HANDOFF_VIEW_fast); \
	  export COMPARE_DIR=$(CURDIR)/$(HANDOFF_COMPARE_DIR) COMPARE_CORNER=$$name COMPARE_SDC=constraints/ifu_top/func.sdc; \
	  echo "handoff: ports of $$view against the full database, $$name corner"; \
	  COMPARE_SIDE=view COMPARE_LIBS="$$libs" COMPARE_VIEW=$$view \
	    $(HANDOFF_COMPARE) > $(HANDOFF_COMPARE_DIR)/view_$$name.log 2>&1 \
	    || { tail -20 $(HANDOFF_COMPARE_DIR)/view_$$name.log; exit 1; }; \
	  COMPARE_SIDE=full COMPARE_LIBS="$$libs $(HANDOFF_BANK_VIEWS)/ifu_bank_$$name.lib" \
	    COMPARE_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb COMPARE_SPEF=$(HANDOFF_TOP_RESULTS)/6_final.spef \
	    $(HANDOFF_COMPARE) > $(HANDOFF_COMPARE_DIR)/full_$$name.log 2>&1 \
	    || { tail -20 $(HANDOFF_COMPARE_DIR)/full_$$name.log; exit 1; }; \
	  COMPARE_SIDE=judge COMPARE_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) tclsh scripts/view_compare.tcl \
	    > $(HANDOFF_COMPARE_DIR)/judge_$$name.txt 2>&1 || misses=$$((misses + 1)); \
	  cat $(HANDOFF_COMPARE_DIR)/judge_$$name.txt; \
	done; \
	echo "handoff: $$misses of 3 corners missed"; [ $$misses -eq 0 ]
endef

handoff: handoff-files
	$(handoff_compare)

# The comparison alone, on the views already written
handoff-compare:
	$(handoff_compare)
