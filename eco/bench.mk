# RELEASE 1.2: THE NEW CHECKS ON BAD RTL
# The patched bench runs on release 1.0's RTL and on a mutant of the patched RTL, and each run named here must
# fail on one of release 1.2's checks: FLAG_CAUSE in scoring and apb, lock after a lane reset in reset_lane and the
# epoch of the last request after a core reset in reset_core. A crash, a time-out or a failure elsewhere in the
# bench does not count.
ECO1_RELEASED      := $(ECO1)/bench_released
ECO1_RELEASED_RUNS ?= scoring apb reset_lane reset_core
ECO1_CHECK_scoring    := FLAG_CAUSE
ECO1_CHECK_apb        := FLAG_CAUSE
ECO1_CHECK_reset_lane := lane 4 not locked
ECO1_CHECK_reset_core := epoch of the last request after a core reset
ECO1_MUTANT_NAME   ?= swap
ECO1_MUTANT        := $(ECO1)/bench_mutant_$(ECO1_MUTANT_NAME)
ECO1_MUTANT_RUNS   ?= scoring

# MUTANTS
# Each is one line of a patched file, as a sed pattern and its replacement.
# swap: the laser bias and receive power bits of every lane's cause change places.
ECO1_MUTANT_swap_FILE := health.v
ECO1_MUTANT_swap_FROM := wire \[4:0\] lane_cause = {compare_over\[0\], compare_over\[1\],
ECO1_MUTANT_swap_TO   := wire [4:0] lane_cause = {compare_over[1], compare_over[0],
# late: the causes are written one cycle after the flags, and the pass count with them.
ECO1_MUTANT_late_FILE := health.v
ECO1_MUTANT_late_FROM := flag_cause <= {lane_cause, pass_cause};
ECO1_MUTANT_late_TO   := end if (flags_update) begin flag_cause <= {lane_cause, pass_cause};

ECO1_MUTANT_FILE = $(ECO1_MUTANT_$(ECO1_MUTANT_NAME)_FILE)
ECO1_MUTANT_FROM = $(ECO1_MUTANT_$(ECO1_MUTANT_NAME)_FROM)
ECO1_MUTANT_TO   = $(ECO1_MUTANT_$(ECO1_MUTANT_NAME)_TO)

.PHONY: eco1-bench-released eco1-bench-mutant

# Each run must end in BENCH FAIL and report a failure on its check under its own name.
define eco1_must_fail
	@for run in $(2); do \
	  log=$(1)/$$run.log; \
	  case $$run in scoring) check='$(ECO1_CHECK_scoring)';; apb) check='$(ECO1_CHECK_apb)';; \
	    reset_lane) check='$(ECO1_CHECK_reset_lane)';; reset_core) check='$(ECO1_CHECK_reset_core)';; \
	    *) echo "$@: no check named for $$run"; exit 1;; esac; \
	  timeout 300 $(1)/Vspree_lhm_tb +test=$$run +period_ns=0.941 > $$log 2>&1; status=$$?; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  cause=$$(grep -m 1 -E "^BENCH FAIL [0-9.]+ ns \[$$run\] .*$$check" $$log); \
	  if [ $$status -eq 0 ] && echo "$$result" | grep -qE '^BENCH FAIL [0-9]+ errors$$' && [ -n "$$cause" ] \
	     && ! grep -q '^BENCH FAIL watchdog' $$log; then \
	    echo "$@: $$run failed as expected ($${result#BENCH FAIL }): $${cause#BENCH FAIL }"; \
	  else \
	    echo "$@: $$run did not fail on '$$check' (exit $$status, last line '$$result'), see $$log"; exit 1; \
	  fi; \
	done
endef

# PATCHED BENCH ON RELEASE 1.0'S RTL
$(ECO1_RELEASED)/Vspree_lhm_tb: $(ECO1_SRC)/tb.hash $(RTL) $(MACRO_MODELS) $(CELL_MODELS)
	mkdir -p $(ECO1_RELEASED)
	$(call eco1_verilate,$(ECO1_RELEASED),$(RTL))

eco1-bench-released: $(ECO1_RELEASED)/Vspree_lhm_tb
	$(call eco1_must_fail,$(ECO1_RELEASED),$(ECO1_RELEASED_RUNS))

# PATCHED BENCH ON A MUTANT OF THE PATCHED RTL
# The copy must differ from the patched file in exactly one line, so a change to that line stops the build here.
$(ECO1_MUTANT)/Vspree_lhm_tb: $(ECO1_SRC)/rtl.hash $(ECO1_SRC)/tb.hash $(MACRO_MODELS) $(CELL_MODELS)
	@test -n "$(ECO1_MUTANT_FILE)" || { echo "$@: no mutant named $(ECO1_MUTANT_NAME)"; exit 1; }
	mkdir -p $(ECO1_MUTANT)
	sed 's/$(ECO1_MUTANT_FROM)/$(ECO1_MUTANT_TO)/' $(ECO1_SRC)/rtl/$(ECO1_MUTANT_FILE) > $(ECO1_MUTANT)/$(ECO1_MUTANT_FILE)
	@changed=$$(diff $(ECO1_SRC)/rtl/$(ECO1_MUTANT_FILE) $(ECO1_MUTANT)/$(ECO1_MUTANT_FILE)); \
	test "$$(echo "$$changed" | grep -c '^<')" = 1 && test "$$(echo "$$changed" | grep -c '^>')" = 1 \
	  || { echo "$@: the mutant line of $(ECO1_MUTANT_FILE) was not found exactly once"; exit 1; }; \
	echo "$$changed"
	$(call eco1_verilate,$(ECO1_MUTANT),$(filter-out $(ECO1_SRC)/rtl/$(ECO1_MUTANT_FILE),$(ECO1_RTL)) $(ECO1_MUTANT)/$(ECO1_MUTANT_FILE))

eco1-bench-mutant: $(ECO1_MUTANT)/Vspree_lhm_tb
	$(call eco1_must_fail,$(ECO1_MUTANT),$(ECO1_MUTANT_RUNS))
