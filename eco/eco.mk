# RELEASE 1.2: FUNCTIONAL ECO 1, THE FLAG CAUSE REGISTER
# rtl/, the bench and the flow scripts stay release 1.0's. The change is eco/rtl.patch and eco/tb.patch, applied to
# copies under build/eco1/src, and a scripted stage (eco/flag_cause.sh) on a copy of release 1.0's final database.
ECO1          ?= build/eco1
ECO1_SRC      := $(ECO1)/src
ECO1_CONFIG   := signoff/spree_lhm_eco1.toml
ECO1_SYNTH    := $(abspath $(ECO1)/synth)
ECO1_FLOW     := $(abspath $(ECO1)/flow)
ECO1_RESULTS  := $(ECO1_FLOW)/results/asap7/spree_lhm/base
ECO1_STAMPS   := $(ECO1_FLOW)/stamps
ECO1_THREADS  ?= $(FLOW_THREADS)
ECO1_RTL       = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_BENCH     = $(ECO1_SRC)/tb/spree_lhm_tb.sv

.PHONY: eco1-sources eco1-synth eco1-sim eco1-bench eco1-check eco1-flow eco1-finish eco1-signoff eco1-abstract eco1-ci \
	eco1-clock-moves eco1-clock-moves-damaged eco1-vectors

# SOURCES
# The copies are made again only when the content of what they come from changes, so that their dates stay put.
define eco1_copy
$(ECO1_SRC)/$(1).hash: $(2) FLOW_FORCE
	@mkdir -p $(ECO1_SRC)
	@hash=$$$$(cat $(2) | sha256sum | cut -c1-16); \
	if [ -f $$@ ] && [ "$$$$(cat $$@)" = "$$$$hash" ]; then \
	  echo "eco1 $(1): inputs unchanged ($$$$hash)"; \
	else \
	  rm -rf $(ECO1_SRC)/$(1) $$@ && mkdir -p $(ECO1_SRC)/$(1) && cp $(3) $(ECO1_SRC)/$(1)/ && \
	  patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $(4) && $(5) \
	  echo $$$$hash > $$@ && echo "eco1 $(1): patched copy in $(ECO1_SRC)/$(1) ($$$$hash)"; \
	fi
endef

$(eval $(call eco1_copy,rtl,$(RTL) eco/rtl.patch,$(RTL),eco/rtl.patch,))
$(eval $(call eco1_copy,tb,$(BENCH) tb/reset_x_tb.v eco/tb.patch design.json eco/design.py,$(BENCH) tb/reset_x_tb.v,eco/tb.patch,\
	python3 eco/design.py design.json $(ECO1_SRC) > $(ECO1_SRC)/design.json &&))

eco1-sources: $(ECO1_SRC)/rtl.hash $(ECO1_SRC)/tb.hash

# LOCAL SIMULATION OF THE PATCHED RTL AND BENCH
# The patched bench on the RTL given, built into the folder given.
define eco1_verilate
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1fs -j $(THREADS) \
	  --top-module spree_lhm_tb --Mdir $(1) -o Vspree_lhm_tb $(2) $(MACRO_MODELS) $(CELL_MODELS) $(ECO1_BENCH) \
	  > $(1)/build.log
endef

$(ECO1)/bench/Vspree_lhm_tb: $(ECO1_SRC)/rtl.hash $(ECO1_SRC)/tb.hash $(MACRO_MODELS) $(CELL_MODELS)
	mkdir -p $(ECO1)/bench
	$(call eco1_verilate,$(ECO1)/bench,$(ECO1_RTL))

# One run: make eco1-sim TEST=scoring
eco1-sim: $(ECO1)/bench/Vspree_lhm_tb
	$< +test=$(TEST) +period_ns=0.941

eco1-bench: $(ECO1)/bench/Vspree_lhm_tb
	@for run in $(RUNS); do $< +test=$$run +period_ns=0.941 | grep -E '^BENCH (PASS|FAIL)' | tail -1 | sed "s/^/$$run: /"; done

# The sign-off command's checks that need only the sources, on the patched copies.
eco1-check: eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(THREADS) --out $(ECO1)/signoff/check

# SYNTHESIS OF THE PATCHED RTL
# Release 1.0's synthesis settings (flow/config.mk and flow.mk's command line) on the patched copy. Its netlist is
# files.synth of spree_lhm_eco1, which equivalence compares the ECO's final netlist with. The scan swap follows as
# in the flow, and its netlist (1_synth_scan.v) is what CI holds to the constraints, whose shift mode names the
# scan flops.
ECO1_SYNTH_RESULTS = $(ECO1_SYNTH)/results/asap7/spree_lhm/base
ECO1_SYNTH_INPUTS = $(ECO1_SRC)/rtl.hash flow/config.mk constraints/func.sdc $(FLOW_STAMPS)/settings.txt flow/scan_swap.tcl \
	eco/synth_netlist.tcl

$(ECO1_SYNTH)/synth.hash: $(ECO1_SRC)/rtl.hash $(FLOW_STAMPS)/settings.txt FLOW_FORCE
	@mkdir -p $(ECO1_SYNTH)
	@hash=$$(cat $(ECO1_SYNTH_INPUTS) | sha256sum | cut -c1-16); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ] && [ -f $(ECO1_SYNTH_RESULTS)/1_synth_scan.v ]; then \
	  echo "eco1 synth: inputs unchanged ($$hash)"; \
	else \
	  rm -f $@; start=$$(date +%s); \
	  $(ORFS) WORK_HOME=$(ECO1_SYNTH) VERILOG_FILES='$(abspath $(ECO1_RTL))' do-yosys-canonicalize do-yosys do-1_synth \
	    > $(ECO1_SYNTH)/synth.log 2>&1 && \
	  cp $(ECO1_SYNTH_RESULTS)/1_synth.odb $(ECO1_SYNTH_RESULTS)/1_synth_plain.odb && \
	  env SCAN_ODB=$(ECO1_SYNTH_RESULTS)/1_synth.odb $(FLOW_OPENROAD) -log $(ECO1_SYNTH)/scan_swap.log flow/scan_swap.tcl \
	    >> $(ECO1_SYNTH)/synth.log 2>&1 && \
	  env NETLIST_ODB=$(ECO1_SYNTH_RESULTS)/1_synth.odb NETLIST_OUT=$(ECO1_SYNTH_RESULTS)/1_synth_scan.v \
	    $(FLOW_OPENROAD) eco/synth_netlist.tcl >> $(ECO1_SYNTH)/synth.log 2>&1 && echo $$hash > $@ && \
	  echo "eco1 synth: $$(( $$(date +%s) - start )) s" || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }; \
	fi

eco1-synth: $(ECO1_SYNTH)/synth.hash

# PATCH CELLS
# The cells that the ECO adds, from eco/flag_cause_cells.v mapped onto release 1.0's LVT cells.
ECO1_PATCH = $(ECO1)/patch

$(ECO1_PATCH)/flag_cause_read.cells: eco/flag_cause_cells.v eco/flag_cause_cells.tcl eco/patch_cells.py
	mkdir -p $(ECO1_PATCH)
	env PATCH_DIR=$(ECO1_PATCH) PLATFORM_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  yosys -q -l $(ECO1_PATCH)/yosys.log -c eco/flag_cause_cells.tcl > /dev/null
	for top in flag_cause_health flag_cause_read; do \
	  python3 eco/patch_cells.py $(ECO1_PATCH)/$$top.json $$top > $(ECO1_PATCH)/$$top.cells || exit 1; done

# ECO STAGE
# A copy of release 1.0's final database takes the patch, is routed and repaired, and is finished to GDS in a flow
# folder of its own, whose results are laid out as the flow's.
ECO1_START = $(FLOW_RESULTS)/6_final.odb
ECO1_STAGE_INPUTS = $(FLOW_STAMPS)/finish.hash $(ECO1_PATCH)/flag_cause_read.cells $(ECO1_PATCH)/flag_cause_health.cells \
	eco/flag_cause.sh eco/flag_cause.tcl flow/eco.sh flow/eco.tcl flow/fence_adopt.tcl scripts/gray_buses.tcl \
	constraints/func.sdc constraints/shift.sdc
ECO1_FINISH_INPUTS = $(ECO1_STAMPS)/eco.hash flow/final_rc.tcl flow/config.mk

# The checks run in a make whose BUILD is the ECO's folder, where the flow's own stage rules name the same
# stamps; the ECO's stages are left out there.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO1)))
$(ECO1_STAMPS)/eco.hash: $(FLOW_STAMPS)/finish.hash $(ECO1_PATCH)/flag_cause_read.cells FLOW_FORCE
	@mkdir -p $(ECO1_STAMPS)
	@hash=$$(cat $(ECO1_STAGE_INPUTS) | sha256sum | cut -c1-16); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ] && [ -f $(ECO1_RESULTS)/5_route.odb ]; then \
	  echo "eco1 eco: inputs unchanged ($$hash)"; \
	else \
	  rm -f $@; start=$$(date +%s); mkdir -p $(ECO1_FLOW)/reports && \
	  env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PLATFORM_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    FLOW_SCRIPTS=$(abspath flow) FLOW_THREADS=$(ECO1_THREADS) \
	    eco/flag_cause.sh $(ECO1_START) $(FLOW_RESULTS)/scan_chains.txt $(ECO1_PATCH) $(ECO1_RESULTS) $(ECO1_FLOW)/logs \
	    $(ECO1_FLOW)/reports/eco.txt && echo $$hash > $@ && \
	  echo "eco1 eco: $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_FLOW)/times.txt; \
	fi

# The finishing stage is the flow's, on the ECO's 5_route.odb with release 1.0's 5_route.sdc.
$(ECO1_STAMPS)/finish.hash: $(ECO1_STAMPS)/eco.hash FLOW_FORCE
	@hash=$$(cat $(ECO1_FINISH_INPUTS) | sha256sum | cut -c1-16); \
	if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ] && [ -f $(ECO1_RESULTS)/6_final.gds ]; then \
	  echo "eco1 finish: inputs unchanged ($$hash)"; \
	else \
	  rm -f $@; start=$$(date +%s); \
	  cp $(FLOW_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc && rm -rf $(ECO1_FLOW)/objects && \
	  cp -r $(FLOW_BUILD)/objects $(ECO1_FLOW)/objects && \
	  $(ORFS) WORK_HOME=$(ECO1_FLOW) NUM_CORES=$(ECO1_THREADS) do-finish do-gds && echo $$hash > $@ && \
	  echo "eco1 finish: $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_FLOW)/times.txt; \
	fi

eco1-flow: $(ECO1_STAMPS)/eco.hash
eco1-finish: $(ECO1_STAMPS)/finish.hash
endif

# SIGN-OFF
# The ECO's chain: synthesis of the patched RTL, the ECO stage and finishing, the sign-off command, then the layout
# checks on the ECO's database beside its hand-off views. Each check runs even when an earlier one fails.
ECO1_BASE ?= $(FLOW_RESULTS)
ECO1_BASE_SIGNOFF ?= $(BUILD)/signoff/full
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1) RTL='$(ECO1_RTL)' XCHECK_BENCH=$(ECO1_SRC)/tb/reset_x_tb.v \
	ECO1_BASE=$(abspath $(ECO1_BASE)) ECO1_BASE_SIGNOFF=$(abspath $(ECO1_BASE_SIGNOFF))

eco1-signoff:
	@start=$${SIGNOFF_START:-$$(date +%s)}; status=0; \
	$(MAKE) --no-print-directory eco1-synth eco1-finish || { echo "FAILED: eco1 build"; exit 1; }; \
	echo "eco1 built after $$(( $$(date +%s) - start )) s"; \
	flock $(BUILD)/signoff.lock signoff run $(ECO1_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(ECO1)/signoff/full \
	  || status=1; \
	echo "eco1 signed off after $$(( $$(date +%s) - start )) s"; \
	$(ECO1_MAKE) handoff > $(ECO1)/handoff.log 2>&1 & handoff=$$!; \
	for check in $(LAYOUT_CHECKS) eco1-clock-moves; do \
	  $(ECO1_MAKE) $$check || { echo "FAILED: eco1 $$check"; status=1; }; done; \
	wait $$handoff || { echo "FAILED: eco1 handoff, see $(ECO1)/handoff.log"; status=1; }; \
	grep -E '^(PASS|FAIL|make handoff)' $(ECO1)/handoff.log; \
	$(ECO1_MAKE) eco1-abstract || { echo "FAILED: eco1 eco1-abstract"; status=1; }; \
	echo "make eco1-signoff: $$(( $$(date +%s) - start )) s, status $$status"; exit $$status

# No pin moves, so the ECO's LEF abstract must equal the one that release 1.0's database gives. Run in the ECO's
# build (BUILD=build/eco1) after make handoff.
eco1-abstract:
	@test -f $(HANDOFF_DIR)/lef/spree_lhm.lef || { echo "FAIL: no abstract in $(HANDOFF_DIR)"; exit 1; }
	@$(MAKE) --no-print-directory handoff-layout HANDOFF_RESULTS=$(ECO1_BASE) HANDOFF_DIR=$(BUILD)/release10 > /dev/null
	@if cmp -s $(BUILD)/release10/lef/spree_lhm.lef $(HANDOFF_DIR)/lef/spree_lhm.lef; then \
	  echo "PASS: the abstract equals release 1.0's ($$(wc -l < $(HANDOFF_DIR)/lef/spree_lhm.lef) lines)"; \
	else \
	  diff $(BUILD)/release10/lef/spree_lhm.lef $(HANDOFF_DIR)/lef/spree_lhm.lef | head -20; \
	  echo "FAIL: the abstract differs from release 1.0's"; exit 1; \
	fi

# CONTINUOUS INTEGRATION
# The patched sources against the lock, the design rules and the bench, and the ECO level's constraints on the
# patched RTL's netlist.
eco1-ci: eco1-sources eco1-synth eco1-vectors
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(THREADS) --out $(ECO1)/signoff/check
	signoff run $(ECO1_CONFIG) --early $(ECO1_SYNTH_RESULTS)/1_synth_scan.v --out $(ECO1)/signoff_early

# Registers whose clock arrival at FF moved with the new leaf buffer, and the new ones, against their hold slack,
# each database with its sign-off's FF parasitics. Run in the ECO's build after its sign-off.
ARRIVALS = env PLATFORM_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM openroad -no_init -exit -threads 1 eco/clock_arrivals.tcl
ARRIVALS_BEFORE = env ARRIVALS_ODB=$(ECO1_BASE)/6_final.odb ARRIVALS_SPEF=$(ECO1_BASE_SIGNOFF)/parasitics/FF.spef \
	ARRIVALS_OUT=$(BUILD)/reports/arrivals_before.txt $(ARRIVALS) > $(BUILD)/reports/arrivals_before.log 2>&1

eco1-clock-moves:
	@mkdir -p $(BUILD)/reports
	@$(ARRIVALS_BEFORE) & before=$$!; \
	env ARRIVALS_ODB=$(FLOW_RESULTS)/6_final.odb ARRIVALS_SPEF=$(BUILD)/signoff/full/parasitics/FF.spef \
	  ARRIVALS_OUT=$(BUILD)/reports/arrivals_after.txt $(ARRIVALS) > $(BUILD)/reports/arrivals_after.log 2>&1 \
	  || { echo "FAIL: arrivals of the ECO's database, see $(BUILD)/reports/arrivals_after.log"; exit 1; }; \
	wait $$before || { echo "FAIL: arrivals of release 1.0's database, see $(BUILD)/reports/arrivals_before.log"; exit 1; }
	@python3 eco/clock_moves.py $(BUILD)/reports/arrivals_before.txt $(BUILD)/reports/arrivals_after.txt \
	  | tee $(BUILD)/reports/clock_moves.txt; exit $${PIPESTATUS[0]}

# The comparison must fail when one register whose clock moved misses hold.
eco1-clock-moves-damaged:
	@test -f $(BUILD)/reports/arrivals_after.txt || { echo "run make eco1-clock-moves first"; exit 1; }
	@name=$$(grep -m1 '^u_health/flag_cause' $(BUILD)/reports/arrivals_after.txt | cut -d' ' -f1); \
	awk -v name="$$name" '$$1 == name {$$3 = "-1.00"} {print}' $(BUILD)/reports/arrivals_after.txt > $(BUILD)/reports/arrivals_damaged.txt; \
	if python3 eco/clock_moves.py $(BUILD)/reports/arrivals_before.txt $(BUILD)/reports/arrivals_damaged.txt \
	  > $(BUILD)/reports/clock_moves_damaged.txt; then echo "FAIL: a hold miss at $$name passed"; exit 1; fi; \
	grep -F "problem: $$name holds by -1.00 ps" $(BUILD)/reports/clock_moves_damaged.txt \
	  && echo "eco1-clock-moves-damaged: fails as it should"

# The expected causes of the scoring cases come from the reference model; the committed copies must match it.
eco1-vectors:
	@mkdir -p $(ECO1)/vectors
	python3 eco/cause_vectors.py $(ECO1)/vectors
	@for case in ramp dark; do \
	  cmp $(ECO1)/vectors/score_$${case}_cause.mem tests/cases/score_$${case}_cause.mem \
	    || { echo "FAIL: tests/cases/score_$${case}_cause.mem differs from the model's"; exit 1; }; done
	@echo "PASS: both cause vectors equal the model's"

-include eco/bench.mk
