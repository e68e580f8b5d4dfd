BUILD            ?= build
REPORTS_DIR      ?= $(BUILD)/reports
REPORT_ODB       ?= $(BUILD)/flow/results/asap7/spree_lhm/base/6_final.odb
REPORT_SPEF_SLOW ?=
REPORT_SPEF_FAST ?=
FLOW_HOME        ?= /opt/orfs/flow

REPORT_OPENROAD = openroad -no_init -exit -threads 1
REPORT_ENV = env FLOW_HOME=$(FLOW_HOME) REPORT_ODB=$(abspath $(REPORT_ODB)) REPORT_SCRATCH=$(abspath $(REPORTS_DIR)) \
	REPORT_SPEF_SLOW='$(REPORT_SPEF_SLOW)' REPORT_SPEF_FAST='$(REPORT_SPEF_FAST)'

.PHONY: reports report-gray report-clock-tree report-cells report-worst-setup reports-damaged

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
