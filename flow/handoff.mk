ifndef HANDOFF_MAKEFILE
HANDOFF_MAKEFILE := $(lastword $(MAKEFILE_LIST))

HANDOFF_RESULTS    ?= $(BUILD)/flow/results/asap7/spree_lhm/base
HANDOFF_PARASITICS ?= $(BUILD)/signoff/full/parasitics
HANDOFF_DIR        ?= $(BUILD)/handoff
HANDOFF_CORNERS    ?= SS TT FF
HANDOFF_MODES       = func shift
HANDOFF_TOLERANCE  ?= 10
HANDOFF_PORT_BUFFER_LIMIT ?= 6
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
	python3 flow/handoff/manifest.py $(HANDOFF_DIR) --results $(HANDOFF_RESULTS) --parasitics '$(HANDOFF_SPEF_ORIGIN)' \
	  --modes '$(HANDOFF_MODES)' --corners '$(HANDOFF_CORNERS)'; \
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

handoff-timing: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/$(mode)_%.log))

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
# Every port's buffer must stand within HANDOFF_PORT_BUFFER_LIMIT (um) of its pin. Release 1.0's layout does not,
# and a miss of distance alone counts as open while signoff/pending lists it for the outline.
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
	report=$(HANDOFF_DIR)/reports/port_buffer_check.txt; \
	env PORT_BUFFER_ODB=$(HANDOFF_ODB) PORT_BUFFER_LIMIT=$(HANDOFF_PORT_BUFFER_LIMIT) \
	  $(HANDOFF_OPENROAD) flow/handoff/check_port_buffers.tcl > $$report 2>&1; result=$$?; \
	echo "port buffers: $$($(call HANDOFF_VERDICT,$$report))"; \
	if [ $$result -ne 0 ]; then \
	  if grep -qE '^FAIL: [0-9]+ of [0-9]+ port buffers beyond .*, 0 ports without a buffer, 0 other problems$$' $$report && \
	    grep -q '^handoff-port-buffers-$(OUTLINE) ' signoff/pending; then \
	    echo "port buffers: open, listed in signoff/pending as handoff-port-buffers-$(OUTLINE)"; \
	  else \
	    status=1; \
	  fi; \
	fi; \
	for view in $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%)); do \
	  report=$(HANDOFF_DIR)/reports/model_check_$$view.txt; \
	  env MODEL_LIB=$(HANDOFF_DIR)/lib/spree_lhm_$$view.lib MODEL_REFERENCE=$(HANDOFF_WORK)/reference_$$view.txt \
	    MODEL_TOLERANCE=$(HANDOFF_TOLERANCE) MODEL_WORK=$(HANDOFF_WORK)/check \
	    $(HANDOFF_STA) flow/handoff/check_model.tcl > $$report 2>&1 || status=1; \
	  echo "model $$view: $$($(call HANDOFF_VERDICT,$$report))"; \
	done; exit $$status

# DAMAGED MODELS
# $(1) is the mode, $(2) damage.tcl's damage and $(3) its port. A copy of the slow model so damaged must fail its
# check, and every problem reported must match $(4), the damaged arc (an extended regular expression).
define handoff_damaged_model
	@tclsh flow/handoff/damage.tcl $(2) $(HANDOFF_DIR)/lib/spree_lhm_$(1)_$(HANDOFF_DAMAGED_CORNER).lib \
	  $(HANDOFF_DAMAGED)/$(2)/spree_lhm_$(1)_$(HANDOFF_DAMAGED_CORNER).lib '$(3)'
	@report=$(HANDOFF_DAMAGED)/model_check_$(1)_$(2).txt; \
	if env MODEL_LIB=$(HANDOFF_DAMAGED)/$(2)/spree_lhm_$(1)_$(HANDOFF_DAMAGED_CORNER).lib \
	  MODEL_REFERENCE=$(HANDOFF_WORK)/reference_$(1)_$(HANDOFF_DAMAGED_CORNER).txt MODEL_TOLERANCE=$(HANDOFF_TOLERANCE) \
	  MODEL_WORK=$(HANDOFF_DAMAGED)/$(2) $(HANDOFF_STA) flow/handoff/check_model.tcl > $$report 2>&1; then \
	  echo "damaged $(1) model ($(2) $(3)): the check passed it"; exit 1; \
	fi; \
	if [ "$$(grep -c '^problem:' $$report)" = 0 ] || grep '^problem:' $$report | grep -qvE '^problem: $(4)'; then \
	  echo "damaged $(1) model ($(2) $(3)): the check failed, but not on the damaged arc alone"; tail -5 $$report; exit 1; \
	fi; \
	grep '^problem:' $$report; \
	echo "damaged $(1) model ($(2) $(3)): the check fails as it should ($$(grep -E '^FAIL' $$report))"
endef

# One setup arc of the slow func and shift models is made 60 ps longer, and one scan_out arc is taken out of the
# slow shift model. A copy of the abstract with one north pin on M6 and a copy of the slow SPEF without the net at
# pass_in[259] must each fail their checks on exactly that fault. The damaged SPEF goes to the netlist check and to
# a shift session, which stops right after reading it. A shift session with the scan flops' D pins left timed must
# fail on the inputs that its sample holds untimed, and the manifest must refuse a hand-off without the slow shift
# model. A copy of the database with the buffer of fec_data[100] moved 40 um from its pin must add exactly that
# buffer to the problems that handoff-check reported on the database itself.
handoff-check-damaged:
	@mkdir -p $(HANDOFF_DAMAGED)
	$(call handoff_damaged_model,func,model,pass_in[259],pass_in\[259\] setup: model)
	$(call handoff_damaged_model,shift,model,scan_in[9],scan_in\[9\] setup: model)
	$(call handoff_damaged_model,shift,drop-arc,scan_out[3],scan_out\[3\] (clk-q|earliest): an arc on one side only)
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
	@tclsh flow/handoff/damage.tcl sdc constraints/integration/shift.sdc $(HANDOFF_DAMAGED)/shift.sdc
	@report=$(HANDOFF_DAMAGED)/sdc_check.txt; \
	if env FLOW_HOME=$(FLOW_HOME) HANDOFF_CORNER=$(HANDOFF_DAMAGED_CORNER) HANDOFF_MODE=shift \
	  HANDOFF_SDC=$(HANDOFF_DAMAGED)/shift.sdc HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(call handoff_spef,$(HANDOFF_DAMAGED_CORNER)) \
	  HANDOFF_OUT=$(HANDOFF_DAMAGED)/sdc_views HANDOFF_WORK=$(HANDOFF_DAMAGED)/sdc_views HANDOFF_SOURCE=damaged \
	  $(HANDOFF_OPENROAD) flow/handoff/timing_views.tcl > $$report 2>&1; then \
	  echo "damaged SDC: the shift session passed it"; exit 1; \
	fi; \
	if [ "$$(grep -c '^problem:' $$report)" = 0 ] || \
	  grep '^problem:' $$report | grep -qvE '^problem: [^ ]+ has a timed path to or from scan_clk .*, but is sampled as having none$$'; then \
	  echo "damaged SDC: the shift session failed, but not on the inputs sampled as untimed alone"; tail -5 $$report; exit 1; \
	fi; \
	echo "damaged SDC: the shift session fails as it should ($$(grep -c '^problem:' $$report) inputs sampled as untimed have a timed path)"
	@rm -rf $(HANDOFF_DAMAGED)/manifest; mkdir -p $(HANDOFF_DAMAGED)/manifest; \
	for folder in gds lef lib netlist sdc spef; do cp -rs $(abspath $(HANDOFF_DIR))/$$folder $(HANDOFF_DAMAGED)/manifest/; done; \
	rm $(HANDOFF_DAMAGED)/manifest/lib/spree_lhm_shift_$(HANDOFF_DAMAGED_CORNER).lib
	@if python3 flow/handoff/manifest.py $(HANDOFF_DAMAGED)/manifest --results $(HANDOFF_RESULTS) --parasitics damaged \
	  --modes '$(HANDOFF_MODES)' --corners '$(HANDOFF_CORNERS)' > $(HANDOFF_DAMAGED)/manifest.txt 2>&1; then \
	  echo "damaged hand-off: the manifest passed it"; exit 1; \
	fi; \
	grep -E '^FAIL: views missing from .*: lib/spree_lhm_shift_$(HANDOFF_DAMAGED_CORNER)\.lib$$' $(HANDOFF_DAMAGED)/manifest.txt \
	  || { echo "damaged hand-off: the manifest failed, but not on the missing model"; tail -3 $(HANDOFF_DAMAGED)/manifest.txt; exit 1; }; \
	echo "damaged hand-off: the manifest fails as it should"; rm -rf $(HANDOFF_DAMAGED)/manifest
	@env PORT_BUFFER_ODB=$(HANDOFF_ODB) PORT_BUFFER_PORT='fec_data[100]' PORT_BUFFER_DAMAGED=$(HANDOFF_DAMAGED)/port_buffer.odb \
	  $(HANDOFF_OPENROAD) flow/handoff/damage_port_buffer.tcl > $(HANDOFF_DAMAGED)/port_buffer_damage.txt 2>&1 \
	  || { echo "damaged port buffer: no copy written"; tail -5 $(HANDOFF_DAMAGED)/port_buffer_damage.txt; exit 1; }
	@reference=$(HANDOFF_DIR)/reports/port_buffer_check.txt; \
	grep -qE '^(PASS|FAIL)' $$reference 2>/dev/null \
	  || { echo "damaged port buffer: no verdict in $$reference, run make handoff-check first"; exit 1; }; \
	if env PORT_BUFFER_ODB=$(HANDOFF_DAMAGED)/port_buffer.odb PORT_BUFFER_LIMIT=$(HANDOFF_PORT_BUFFER_LIMIT) \
	  $(HANDOFF_OPENROAD) flow/handoff/check_port_buffers.tcl > $(HANDOFF_DAMAGED)/port_buffer_check.txt 2>&1; then \
	  echo "damaged port buffer: the check passed it"; exit 1; \
	fi; \
	grep -E '^problem:' $$reference | sort > $(HANDOFF_DAMAGED)/port_buffer_before.txt; \
	grep -E '^problem:' $(HANDOFF_DAMAGED)/port_buffer_check.txt | sort > $(HANDOFF_DAMAGED)/port_buffer_after.txt; \
	comm -3 $(HANDOFF_DAMAGED)/port_buffer_before.txt $(HANDOFF_DAMAGED)/port_buffer_after.txt > $(HANDOFF_DAMAGED)/port_buffer_new.txt; \
	if [ $$(wc -l < $(HANDOFF_DAMAGED)/port_buffer_new.txt) -ne 1 ] || \
	  ! grep -qE '^\s*problem: fec_data\[100\] buffer ' $(HANDOFF_DAMAGED)/port_buffer_new.txt; then \
	  echo "damaged port buffer: the check failed, but not on exactly the moved buffer"; head -5 $(HANDOFF_DAMAGED)/port_buffer_new.txt; exit 1; \
	fi; \
	echo "damaged port buffer: the check fails as it should ($$(sed 's/^\s*//' $(HANDOFF_DAMAGED)/port_buffer_new.txt))"; \
	rm -f $(HANDOFF_DAMAGED)/port_buffer.odb

endif
