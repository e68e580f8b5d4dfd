SHELL := /bin/bash

# OUTLINE=compact builds the compact derivative (release 1.1) into build/compact; release 1.0 is the frozen outline.
OUTLINE ?= frozen
OUTLINES := frozen compact
ifeq ($(filter $(OUTLINE),$(OUTLINES)),)
$(error OUTLINE is '$(OUTLINE)', not one of $(OUTLINES))
endif
OTHER_OUTLINE := $(filter-out $(OUTLINE),$(OUTLINES))
ifeq ($(OUTLINE),compact)
BUILD ?= build/compact
SIGNOFF_CONFIG := signoff/spree_lhm_compact.toml
else
BUILD ?= build
SIGNOFF_CONFIG := signoff/spree_lhm.toml
endif
THREADS ?= 4
SIGNOFF_THREADS ?= 8
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv (the release run)
SIGNOFF_ARGS ?=
LAYOUT_CHECKS = report-gray report-clock-tree report-cells report-worst-setup scan-sim xcheck pass-check
OWN_CHECKS = $(LAYOUT_CHECKS) handoff

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACRO_MODELS := rtl/macros/fakeregfile_64x64.v rtl/macros/fakeram_256x64.v
CELL_MODELS := tb/models/ICGx2_ASAP7_75t_R.v
BENCH := tb/spree_lhm_tb.sv
RUNS := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: all ci check lint bench sim model model-test signoff clean

all: check

# LINT AND LOCAL SIMULATION
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module spree_lhm $(RTL) $(MACRO_MODELS) $(CELL_MODELS)

$(BUILD)/sim/Vspree_lhm_tb: $(RTL) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1fs -j $(THREADS) \
	  --top-module spree_lhm_tb --Mdir $(BUILD)/sim -o Vspree_lhm_tb $(RTL) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH) > $(BUILD)/sim/build.log

# One run: make sim TEST=lock
sim: $(BUILD)/sim/Vspree_lhm_tb
	$(BUILD)/sim/Vspree_lhm_tb +test=$(TEST) +period_ns=0.941

bench: $(BUILD)/sim/Vspree_lhm_tb
	for run in $(RUNS); do $(BUILD)/sim/Vspree_lhm_tb +test=$$run +period_ns=0.941 | grep -E '^BENCH (PASS|FAIL)' | tail -1 | sed "s/^/$$run: /"; done

# CONTINUOUS INTEGRATION
# Both outlines are placed and held to their floorplan, each in a make of its own.
ci: model-test check eco1-ci $(OUTLINES:%=ci-flow-%)

ci-flow-%:
	+$(MAKE) --no-print-directory ci-flow OUTLINE=$*

model-test:
	python3 model/test_model.py

# SIGN-OFF
check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/check

# A full rebuild to GDS, the ECO stage included, then the sign-off command and the project's own reports.
# Every part runs even when an earlier one fails; the target fails if any did. On release 1.0's outline the
# functional ECO of release 1.2 (eco/eco.mk) is built, signed off and checked beside release 1.0's sign-off and
# checks, and only its hand-off views are built, since they replace release 1.0's. The sign-off runs take turns
# at the run record.
ifeq ($(OUTLINE),frozen)
SIGNOFF_CHECKS = $(LAYOUT_CHECKS)
SIGNOFF_ECO = eco1-signoff
else
SIGNOFF_CHECKS = $(OWN_CHECKS)
SIGNOFF_ECO =
endif

signoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory flow-finish || exit 1; \
	if [ -n "$(SIGNOFF_ECO)" ]; then \
	  $(MAKE) --no-print-directory $(SIGNOFF_ECO) SIGNOFF_START=$$start > $(BUILD)/$(SIGNOFF_ECO).log 2>&1 & eco=$$!; \
	fi; \
	flock $(BUILD)/signoff.lock signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full \
	  || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "FAILED: $$check"; status=1; }; done; \
	echo "make signoff: $(SIGNOFF_CONFIG) and its checks after $$(( $$(date +%s) - start )) s, status $$status"; \
	if [ -n "$(SIGNOFF_ECO)" ]; then \
	  wait $$eco || { echo "FAILED: $(SIGNOFF_ECO), see $(BUILD)/$(SIGNOFF_ECO).log"; status=1; }; \
	  grep -E '^(SIGNOFF|FAILED|make |eco1 )' $(BUILD)/$(SIGNOFF_ECO).log; \
	fi; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, status $$status"; exit $$status

clean:
	rm -rf $(BUILD)/sim $(BUILD)/signoff

-include flow/flow.mk
-include model/model.mk
-include scripts/reports.mk
-include formal/formal.mk
-include tb/checks.mk
-include scripts/pass_through.mk
-include flow/handoff.mk
-include eco/eco.mk
