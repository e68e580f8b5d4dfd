# RELEASE 1.2
# rtl/ and the bench stay release 1.0's. Release 1.2's changes are eco/rtl.patch and eco/tb.patch, applied to
# copies under build/eco1/src, and the flow lays the patched copy out afresh in the frozen outline, in build/eco1.
ECO1          ?= build/eco1
ECO1_SRC      := $(ECO1)/src
ECO1_CONFIG   := signoff/spree_lhm_eco1.toml
ECO1_RTL       = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))
ECO1_BENCH     = $(ECO1_SRC)/tb/spree_lhm_tb.sv

.PHONY: eco1-sources eco1-sim eco1-bench eco1-check eco1-flow eco1-signoff eco1-ci eco1-vectors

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

# LAYOUT
# The flow's stages in a make of their own, whose build folder is build/eco1 and whose RTL is the patched copy.
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1) RTL='$(ECO1_RTL)' FLOW_RTL='$(sort $(ECO1_RTL))' \
	XCHECK_BENCH=$(ECO1_SRC)/tb/reset_x_tb.v SIGNOFF_CONFIG=$(ECO1_CONFIG)

eco1-flow: eco1-sources
	+$(ECO1_MAKE) flow-finish

# SIGN-OFF
# The [frozen] table of spree_lhm_eco1 compares the outline and pins with release 1.0's floorplan, which is built
# beside the layout. The layout checks run beside the hand-off views, and each runs even when an earlier one fails.
eco1-signoff:
	@start=$$(date +%s); status=0; mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory FLOW_THREADS=4 flow-floorplan > $(BUILD)/release10_floorplan.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco1-flow || { echo "FAILED: eco1 layout"; exit 1; }; \
	wait $$base || { echo "FAILED: release 1.0's floorplan, see $(BUILD)/release10_floorplan.log"; exit 1; }; \
	echo "eco1 built after $$(( $$(date +%s) - start )) s"; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(ECO1)/signoff/full || status=1; \
	echo "eco1 signed off after $$(( $$(date +%s) - start )) s"; \
	$(ECO1_MAKE) handoff > $(ECO1)/handoff.log 2>&1 & handoff=$$!; \
	for check in $(LAYOUT_CHECKS); do \
	  $(ECO1_MAKE) $$check || { echo "FAILED: eco1 $$check"; status=1; }; done; \
	wait $$handoff || { echo "FAILED: eco1 handoff, see $(ECO1)/handoff.log"; status=1; }; \
	grep -E '^(PASS|FAIL|make handoff)' $(ECO1)/handoff.log; \
	echo "make eco1-signoff: $$(( $$(date +%s) - start )) s, status $$status"; exit $$status

# CONTINUOUS INTEGRATION
# The patched sources against the lock, the design rules and the bench, and the patched RTL placed in the frozen
# outline and held to its floorplan and constraints.
eco1-ci: eco1-sources eco1-vectors
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(THREADS) --out $(ECO1)/signoff/check
	+$(ECO1_MAKE) ci-flow

# The expected causes of the scoring cases come from the reference model; the committed copies must match it.
eco1-vectors:
	@mkdir -p $(ECO1)/vectors
	python3 eco/cause_vectors.py $(ECO1)/vectors
	@for case in ramp dark; do \
	  cmp $(ECO1)/vectors/score_$${case}_cause.mem tests/cases/score_$${case}_cause.mem \
	    || { echo "FAIL: tests/cases/score_$${case}_cause.mem differs from the model's"; exit 1; }; done
	@echo "PASS: both cause vectors equal the model's"

-include eco/bench.mk
