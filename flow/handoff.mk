ifndef HANDOFF_MAKEFILE
HANDOFF_MAKEFILE := $(lastword $(MAKEFILE_LIST))

HANDOFF_RESULTS    ?= $(BUILD)/flow/results/asap7/spree_lhm/base
HANDOFF_PARASITICS ?= $(BUILD)/signoff/full/parasitics
HANDOFF_DIR        ?= $(BUILD)/handoff
HANDOFF_CORNERS    ?= SS TT FF
HANDOFF_TOLERANCE  ?= 10
FLOW_HOME          ?= /opt/orfs/flow

HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_ODB      = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_SOURCE   = $(HANDOFF_ODB) at commit $(shell git --no-optional-locks rev-parse --short HEAD)
HANDOFF_OPENROAD = openroad -no_init -exit -threads 3
HANDOFF_STA      = sta -no_init -no_splash -exit
HANDOFF_VERDICT  = grep -E '^(PASS|FAIL)' $(1) || echo 'FAIL: no verdict'
HANDOFF_DAMAGED  = $(HANDOFF_WORK)/damaged
HANDOFF_DAMAGED_CORNER = $(firstword $(HANDOFF_CORNERS))

# PARASITICS
# The sign-off writes one SPEF per corner. Without all of them the block is extracted here instead, once, since
# ASAP7's extraction rules hold a single RC corner.
HANDOFF_SIGNOFF_SPEFS := $(wildcard $(HANDOFF_CORNERS:%=$(HANDOFF_PARASITICS)/%.spef))
ifeq ($(words $(HANDOFF_SIGNOFF_SPEFS)),$(words $(HANDOFF_CORNERS)))
HANDOFF_OWN_SPEF =
handoff_spef = $(HANDOFF_PARASITICS)/$(1).spef
HANDOFF_SPEF_ORIGIN = sign-off, $(HANDOFF_SIGNOFF_SPEFS)
else
HANDOFF_OWN_SPEF = $(HANDOFF_WORK)/parasitics/spree_lhm.spef
handoff_spef = $(HANDOFF_OWN_SPEF)
HANDOFF_SPEF_ORIGIN = extracted for the hand-off (one RC corner for $(HANDOFF_CORNERS)), $(HANDOFF_OWN_SPEF)
endif

.PHONY: handoff handoff-views handoff-gds handoff-layout handoff-spef handoff-timing handoff-gray handoff-check \
	handoff-check-damaged HANDOFF_FORCE
HANDOFF_FORCE:

# Views first, then the checks on them, then the manifest. Two jobs at most (make -j2): each timing session
# holds a few GB. The steps run in a make of their own, which reads this file even where the Makefile does not
# include it.
HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(HANDOFF_MAKEFILE)

handoff:
	+@start=$$(date +%s); \
	rm -rf $(addprefix $(HANDOFF_DIR)/,gds lef lib netlist spef sdc reports work MANIFEST.txt); \
	$(HANDOFF_MAKE) handoff-views && $(HANDOFF_MAKE) handoff-check && \
	python3 flow/handoff/manifest.py $(HANDOFF_DIR) --results $(HANDOFF_RESULTS) --parasitics '$(HANDOFF_SPEF_ORIGIN)'; \
	status=$$?; echo "make handoff: $$(( $$(date +%s) - start )) s, status $$status"; exit $$status

handoff-views: handoff-gds handoff-layout handoff-spef handoff-timing handoff-gray

# GDS
handoff-gds:
	@test -f $(HANDOFF_RESULTS)/6_final.gds || { echo "FAIL: no GDS in $(HANDOFF_RESULTS)"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/gds
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/gds/spree_lhm.gds

# NETLISTS AND ABSTRACT
handoff-layout:
	@test -f $(HANDOFF_ODB) || { echo "FAIL: no database at $(HANDOFF_ODB)"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@env HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(HANDOFF_OPENROAD) flow/handoff/layout_views.tcl > $(HANDOFF_WORK)/layout.log 2>&1; status=$$?; \
	grep -E '^(netlists|supply|wrote|FAIL)' $(HANDOFF_WORK)/layout.log | cut -c1-160; exit $$status

# SPEF
# Identical SPEFs for every corner are handed over once.
$(HANDOFF_WORK)/parasitics/spree_lhm.spef: HANDOFF_FORCE
	@mkdir -p $(dir $@)
	@env FLOW_HOME=$(FLOW_HOME) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF_OUT=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/extract.log; exit 1; }
	@echo "parasitics extracted into $@"

handoff-spef: $(HANDOFF_OWN_SPEF)
	@mkdir -p $(HANDOFF_DIR)/spef
	@spefs='$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(corner)))'; first=$${spefs%% *}; \
	if (for spef in $$spefs; do cmp -s $$first $$spef || exit 1; done); then \
	  cp $$first $(HANDOFF_DIR)/spef/spree_lhm.spef; echo "spef: one SPEF for $(HANDOFF_CORNERS), from $$first"; \
	else \
	  for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_PARASITICS)/$$corner.spef $(HANDOFF_DIR)/spef/spree_lhm_$$corner.spef; done; \
	  echo "spef: one SPEF a corner, from $(HANDOFF_PARASITICS)"; \
	fi

# TIMING MODELS AND SDC
# One session for each mode and corner, so that no view mixes corners.
define handoff_timing_session
	@mkdir -p $(HANDOFF_WORK)
	@env FLOW_HOME=$(FLOW_HOME) HANDOFF_CORNER=$* HANDOFF_MODE=$(1) HANDOFF_SDC=constraints/integration/$(1).sdc \
	  HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(call handoff_spef,$*) HANDOFF_OUT=$(HANDOFF_DIR) \
	  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SOURCE='$(HANDOFF_SOURCE)' \
	  $(HANDOFF_OPENROAD) flow/handoff/timing_views.tcl > $@.part 2>&1; status=$$?; mv $@.part $@; \
	echo "$(1) views $*: $$($(call HANDOFF_VERDICT,$@))"; \
	grep -E '^problem:' $@ | head -5; exit $$status
endef

$(HANDOFF_WORK)/func_%.log: HANDOFF_FORCE $(HANDOFF_OWN_SPEF)
	$(call handoff_timing_session,func)

$(HANDOFF_WORK)/shift_%.log: HANDOFF_FORCE $(HANDOFF_OWN_SPEF)
	$(call handoff_timing_session,shift)

handoff-timing: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/func_%.log) $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/shift_%.log)

# GRAY BUSES
# The project's own report on the same database, both corners, kept whatever its verdict.
handoff-gray:
	@$(MAKE) --no-print-directory report-gray REPORT_ODB=$(HANDOFF_ODB) REPORTS_DIR=$(HANDOFF_WORK)/reports; status=$$?; \
	mkdir -p $(HANDOFF_DIR)/reports; \
	cp $(HANDOFF_WORK)/reports/gray_bus_report_slow.txt $(HANDOFF_WORK)/reports/gray_bus_report_fast.txt \
	  $(HANDOFF_DIR)/reports/ || status=1; exit $$status

# CHECKS
# The abstract is read back against the routed database, each SPEF is read onto the netlist as a top would
# read them, and each timing model is timed against the routed block's own figures at its corner.
handoff-check:
	@mkdir -p $(HANDOFF_DIR)/reports
	@status=0; \
	env ABSTRACT_ODB=$(HANDOFF_ODB) ABSTRACT_LEF=$(HANDOFF_DIR)/lef/spree_lhm.lef \
	  $(HANDOFF_OPENROAD) flow/handoff/check_abstract.tcl > $(HANDOFF_DIR)/reports/abstract_check.txt 2>&1 || status=1; \
	echo "abstract: $$($(call HANDOFF_VERDICT,$(HANDOFF_DIR)/reports/abstract_check.txt))"; \
	spefs=$$(ls $(HANDOFF_DIR)/spef/*.spef 2>/dev/null); [ -n "$$spefs" ] || { echo "spef: none in $(HANDOFF_DIR)/spef"; status=1; }; \
	for spef in $$spefs; do \
	  report=$(HANDOFF_DIR)/reports/netlist_check_$$(basename $$spef .spef).txt; \
	  env FLOW_HOME=$(FLOW_HOME) NETLIST_CORNER=$(firstword $(HANDOFF_CORNERS)) NETLIST_VERILOG=$(HANDOFF_DIR)/netlist/spree_lhm.v \
	    NETLIST_SPEF=$$spef $(HANDOFF_STA) flow/handoff/check_netlist.tcl > $$report 2>&1 || status=1; \
	  echo "netlist and $$(basename $$spef): $$($(call HANDOFF_VERDICT,$$report))"; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	  report=$(HANDOFF_DIR)/reports/model_check_$$corner.txt; \
	  env MODEL_LIB=$(HANDOFF_DIR)/lib/spree_lhm_func_$$corner.lib MODEL_REFERENCE=$(HANDOFF_WORK)/reference_func_$$corner.txt \
	    MODEL_TOLERANCE=$(HANDOFF_TOLERANCE) MODEL_WORK=$(HANDOFF_WORK)/check \
	    $(HANDOFF_STA) flow/handoff/check_model.tcl > $$report 2>&1 || status=1; \
	  echo "model $$corner: $$($(call HANDOFF_VERDICT,$$report))"; \
	done; exit $$status

# A copy of the slow model with one setup arc 60 ps longer, a copy of the abstract with one north pin on M6, and
# a copy of the slow SPEF without the net at pass_in[259] must each fail their checks on exactly that fault. The
# damaged SPEF goes to the netlist check and to a shift session, which stops right after reading it.
handoff-check-damaged:
	@mkdir -p $(HANDOFF_DAMAGED)
	@tclsh flow/handoff/damage.tcl model $(HANDOFF_DIR)/lib/spree_lhm_func_$(HANDOFF_DAMAGED_CORNER).lib \
	  $(HANDOFF_DAMAGED)/spree_lhm_func_$(HANDOFF_DAMAGED_CORNER).lib
	@if env MODEL_LIB=$(HANDOFF_DAMAGED)/spree_lhm_func_$(HANDOFF_DAMAGED_CORNER).lib \
	  MODEL_REFERENCE=$(HANDOFF_WORK)/reference_func_$(HANDOFF_DAMAGED_CORNER).txt MODEL_TOLERANCE=$(HANDOFF_TOLERANCE) \
	  MODEL_WORK=$(HANDOFF_DAMAGED) $(HANDOFF_STA) flow/handoff/check_model.tcl > $(HANDOFF_DAMAGED)/model_check.txt 2>&1; then \
	  echo "damaged model: the check passed it"; exit 1; \
	fi; \
	grep -E '^problem: pass_in\[259\] setup' $(HANDOFF_DAMAGED)/model_check.txt \
	  || { echo "damaged model: the check failed, but not on the damaged arc"; tail -5 $(HANDOFF_DAMAGED)/model_check.txt; exit 1; }; \
	echo "damaged model: the check fails as it should ($$(grep -E '^FAIL' $(HANDOFF_DAMAGED)/model_check.txt))"
	@tclsh flow/handoff/damage.tcl abstract $(HANDOFF_DIR)/lef/spree_lhm.lef $(HANDOFF_DAMAGED)/spree_lhm.lef
	@if env ABSTRACT_ODB=$(HANDOFF_ODB) ABSTRACT_LEF=$(HANDOFF_DAMAGED)/spree_lhm.lef \
	  $(HANDOFF_OPENROAD) flow/handoff/check_abstract.tcl > $(HANDOFF_DAMAGED)/abstract_check.txt 2>&1; then \
	  echo "damaged abstract: the read-back passed it"; exit 1; \
	fi; \
	grep -E '^problem: fec_data\[100\] on M6 at the north edge' $(HANDOFF_DAMAGED)/abstract_check.txt \
	  || { echo "damaged abstract: the read-back failed, but not on the moved pin"; tail -5 $(HANDOFF_DAMAGED)/abstract_check.txt; exit 1; }; \
	echo "damaged abstract: the read-back fails as it should ($$(grep -E '^FAIL' $(HANDOFF_DAMAGED)/abstract_check.txt))"
	@tclsh flow/handoff/damage.tcl spef $(call handoff_spef,$(HANDOFF_DAMAGED_CORNER)) $(HANDOFF_DAMAGED)/spree_lhm.spef
	@if env FLOW_HOME=$(FLOW_HOME) NETLIST_CORNER=$(HANDOFF_DAMAGED_CORNER) NETLIST_VERILOG=$(HANDOFF_DIR)/netlist/spree_lhm.v \
	  NETLIST_SPEF=$(HANDOFF_DAMAGED)/spree_lhm.spef $(HANDOFF_STA) flow/handoff/check_netlist.tcl \
	  > $(HANDOFF_DAMAGED)/netlist_check.txt 2>&1; then \
	  echo "damaged SPEF: the netlist check passed it"; exit 1; \
	fi; \
	grep -E '^problem: 1 loaded drivers without parasitics: pass_in\[259\]' $(HANDOFF_DAMAGED)/netlist_check.txt \
	  || { echo "damaged SPEF: the netlist check failed, but not on the missing net"; tail -5 $(HANDOFF_DAMAGED)/netlist_check.txt; exit 1; }; \
	echo "damaged SPEF: the netlist check fails as it should"
	@if env FLOW_HOME=$(FLOW_HOME) HANDOFF_CORNER=$(HANDOFF_DAMAGED_CORNER) HANDOFF_MODE=shift \
	  HANDOFF_SDC=constraints/integration/shift.sdc HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_DAMAGED)/spree_lhm.spef \
	  HANDOFF_OUT=$(HANDOFF_DAMAGED)/views HANDOFF_WORK=$(HANDOFF_DAMAGED)/views HANDOFF_SOURCE=damaged \
	  $(HANDOFF_OPENROAD) flow/handoff/timing_views.tcl > $(HANDOFF_DAMAGED)/spef_check.txt 2>&1; then \
	  echo "damaged SPEF: the timing session passed it"; exit 1; \
	fi; \
	grep -E '^problem: the SPEF leaves 1 loaded drivers unannotated: pass_in\[259\]' $(HANDOFF_DAMAGED)/spef_check.txt \
	  || { echo "damaged SPEF: the timing session failed, but not on the missing net"; tail -5 $(HANDOFF_DAMAGED)/spef_check.txt; exit 1; }; \
	echo "damaged SPEF: the timing session fails as it should"; rm -f $(HANDOFF_DAMAGED)/spree_lhm.spef

endif
