BUILD            ?= build
REPORTS_DIR      ?= $(BUILD)/reports
REPORT_ODB       ?= $(BUILD)/flow/results/asap7/spree_lhm/base/6_final.odb
REPORT_SPEF_SLOW ?=
REPORT_SPEF_FAST ?=
FLOW_HOME        ?= /opt/orfs/flow

REPORT_OPENROAD = openroad -no_init -exit -threads 1
REPORT_ENV = env FLOW_HOME=$(FLOW_HOME) REPORT_ODB=$(abspath $(REPORT_ODB)) REPORT_SCRATCH=$(abspath $(REPORTS_DIR)) \
	REPORT_SPEF_SLOW='$(REPORT_SPEF_SLOW)' REPORT_SPEF_FAST='$(REPORT_SPEF_FAST)'

.PHONY: reports report-gray report-clock-tree report-cells report-worst-setup report-shift-gated report-shift-gated-damaged \
	reports-damaged

reports: report-gray report-clock-tree report-cells

# One corner per session, the slow corner first. Each report is kept whatever its verdict.
define report_corners
	@mkdir -p $(REPORTS_DIR)
	@status=0; for corner in slow fast; do \
	  $(REPORT_ENV) REPORT_CORNER=$$corner $(REPORT_OPENROAD) scripts/$(1).tcl > $(REPORTS_DIR)/$(1)_$$corner.txt 2>&1 \
	    || status=1; \
	  echo "$(1) $$corner: $$(grep -E '^(PASS|FAIL)' $(REPORTS_DIR)/$(1)_$$corner.txt || echo 'FAIL: no verdict')"; \
	done; exit $$status
endef

report-gray:
	$(call report_corners,gray_bus_report)

report-clock-tree:
	$(call report_corners,clock_tree_report)

# Ten worst func setup endpoints at SS, by start and end unit, for the run records.
report-worst-setup:
	@mkdir -p $(REPORTS_DIR)
	@$(REPORT_ENV) REPORT_CORNER=slow $(REPORT_OPENROAD) scripts/worst_setup.tcl > $(REPORTS_DIR)/worst_setup.txt 2>&1; \
	status=$$?; grep -A10 '^rank' $(REPORTS_DIR)/worst_setup.txt; exit $$status

# Shift setup and hold into and out of every register behind the engines' clock gate, at SS and FF.
report-shift-gated:
	$(call report_corners,shift_gated)

# With scan_en held at its port and no gated clock (flow.mk's damaged copy) the registers behind the gate lose
# their clock, and the report must fail on their untimed scan inputs.
report-shift-gated-damaged:
	@mkdir -p $(REPORT_DAMAGED)
	$(call shift_sdc_damaged,$(REPORT_DAMAGED)/shift.sdc)
	@if $(REPORT_ENV) REPORT_SDC=$(abspath $(REPORT_DAMAGED))/shift.sdc REPORT_CORNER=fast $(REPORT_OPENROAD) \
	  scripts/shift_gated.tcl > $(REPORT_DAMAGED)/shift_gated.txt 2>&1; then \
	  echo "damage shift: shift_gated passed with scan_en held at its port"; exit 1; fi
	@grep -E '^problem: [0-9]+ scan inputs of gated registers have no min path' $(REPORT_DAMAGED)/shift_gated.txt \
	  && echo "damage shift: shift_gated fails as it should"

report-cells:
	@mkdir -p $(REPORTS_DIR)
	@$(REPORT_ENV) $(REPORT_OPENROAD) scripts/cell_report.tcl > $(REPORTS_DIR)/cell_report.txt 2>&1; status=$$?; \
	echo "cell_report: $$(grep -E '^(PASS|FAIL)' $(REPORTS_DIR)/cell_report.txt || echo 'FAIL: no verdict')"; exit $$status

# DAMAGED INPUTS
# Each report must fail, for the reason named, on a copy of the database with one fault put in: a Gray bit's
# first stage moved across the die, a register clocked straight from its tree's root, cells swapped to SLVT.
# The copies carry no routing, so the reports estimate their wires.
REPORT_DAMAGED = $(REPORTS_DIR)/damaged
REPORT_DAMAGE_CASES = gray:gray_bus_report:telemetry.write.pointer..[0-9.]+.ps \
	clock:clock_tree_report:core_clk..skew \
	cells:cell_report:SLVT.share

reports-damaged:
	@mkdir -p $(REPORT_DAMAGED)
	@for case in $(REPORT_DAMAGE_CASES); do \
	  set -- $$(echo $$case | tr : ' '); kind=$$1; script=$$2; reason=$$3; \
	  env REPORT_ODB=$(abspath $(REPORT_ODB)) DAMAGE=$$kind DAMAGED_ODB=$(abspath $(REPORT_DAMAGED))/$$kind.odb \
	    $(REPORT_OPENROAD) scripts/damage_reports.tcl > $(REPORT_DAMAGED)/$$kind.damage.txt 2>&1 \
	    || { echo "damage $$kind: the copy was not made"; cat $(REPORT_DAMAGED)/$$kind.damage.txt; exit 1; }; \
	  if $(REPORT_ENV) REPORT_ODB=$(abspath $(REPORT_DAMAGED))/$$kind.odb REPORT_SPEF_SLOW= REPORT_SPEF_FAST= \
	    REPORT_CORNER=slow $(REPORT_OPENROAD) scripts/$$script.tcl > $(REPORT_DAMAGED)/$$kind.txt 2>&1; then \
	    echo "damage $$kind: $$script passed a damaged database"; exit 1; \
	  fi; \
	  grep -E "^problem: .*$$reason" $(REPORT_DAMAGED)/$$kind.txt > /dev/null \
	    || { echo "damage $$kind: $$script failed, but not on the damage"; tail -5 $(REPORT_DAMAGED)/$$kind.txt; exit 1; }; \
	  echo "damage $$kind: $$script fails as it should ($$(grep -E "^problem: .*$$reason" $(REPORT_DAMAGED)/$$kind.txt | head -1))"; \
	  rm -f $(REPORT_DAMAGED)/$$kind.odb; \
	done
