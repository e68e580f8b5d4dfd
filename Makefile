SHELL := /bin/bash

# OUTLINE=compact builds the compact derivative (release 1.1) into build/compact. On the frozen outline, build/ holds
# release 1.0's sources and build/eco1 release 1.2 (eco/eco.mk).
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
LAYOUT_CHECKS = report-gray report-clock-tree report-shift-gated report-cells report-worst-setup scan-sim xcheck pass-check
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
# Release 1.2 in the frozen outline and release 1.1 in the compact one are placed and held to their floorplan, each
# in a make of its own.
ci: model-test check eco1-ci ci-flow-compact

ci-flow-%:
	+$(MAKE) --no-print-directory ci-flow OUTLINE=$*

model-test:
	python3 model/test_model.py

# SIGN-OFF
check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/check

# A full rebuild to GDS, then the sign-off command and the project's own reports. Every part runs even when an
# earlier one fails; the target fails if any did. On the frozen outline it builds and signs off release 1.2.
ifeq ($(OUTLINE),frozen)
signoff: eco1-signoff
else
signoff:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory flow-finish || exit 1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { echo "FAILED: $$check"; status=1; }; done; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, status $$status"; exit $$status
endif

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
