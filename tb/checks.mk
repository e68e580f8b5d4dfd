CHECK_SIM := $(BUILD)/check_sim

SCAN_NETLIST ?= $(BUILD)/flow/results/asap7/spree_lhm/base/6_final.v
SCAN_CHAINS ?= $(BUILD)/flow/results/asap7/spree_lhm/base/scan_chains.txt
SCAN_CELLS := $(CHECK_SIM)/cells/asap7_cells.v
SCAN_DAMAGED_CHAIN ?= 3
XCHECK_SKIPPED ?= core lane2 apb
XCHECK_BENCH ?= tb/reset_x_tb.v

.PHONY: xcheck xcheck-damaged scan-sim scan-sim-damaged scan-sim-damaged-se

# FOUR-STATE RESET CHECK
$(CHECK_SIM)/reset_x.vvp: $(RTL) $(MACRO_MODELS) $(CELL_MODELS) $(XCHECK_BENCH)
	@test -n "$(RTL)" || { echo "xcheck: RTL list is empty, include tb/checks.mk from the top Makefile"; exit 1; }
	mkdir -p $(CHECK_SIM)
	iverilog -g2012 -o $@ -s reset_x_tb $^

xcheck: $(CHECK_SIM)/reset_x.vvp
	set -o pipefail; timeout 300 vvp -n $< | tee $(CHECK_SIM)/xcheck.log
	grep -q '^XCHECK failover request at' $(CHECK_SIM)/xcheck.log
	grep -q '^XCHECK PASS' $(CHECK_SIM)/xcheck.log

# Each run leaves one reset pin high and must end in $$fatal (exit 1) after
# reporting an X on a control output.
xcheck-damaged: $(CHECK_SIM)/reset_x.vvp
	@for domain in $(XCHECK_SKIPPED); do \
	  log=$(CHECK_SIM)/xcheck_skip_$$domain.log; \
	  timeout 300 vvp -n $< +skip_reset=$$domain > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "^XCHECK reset of $$domain not applied" $$log \
	     || ! grep -qE '^XCHECK FAIL [a-z_]+ is X or Z' $$log; then \
	    echo "xcheck-damaged: run without the $$domain reset did not fail on an X (exit $$status), see $$log"; exit 1; \
	  fi; \
	  echo "xcheck-damaged: $$domain reset left out, failed as expected: $$(grep -m1 -E '^XCHECK FAIL' $$log)"; \
	done

# SCAN SHIFT SIMULATION
$(SCAN_CELLS): tb/cell_models.py tb/models/ICGx2_ASAP7_75t_R.v
	python3 tb/cell_models.py --icg tb/models/ICGx2_ASAP7_75t_R.v --out $@

define scan_inputs
	@test -f $(SCAN_NETLIST) || { echo "$@: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "$@: no chain list $(SCAN_CHAINS)"; exit 1; }
	mkdir -p $(CHECK_SIM)
endef

# The netlist check walks every chain and the scan_en tree, with pin directions taken from the cell models.
scan_check = python3 tb/scan_netlist.py check $(1) $(SCAN_CHAINS) --cells $(SCAN_CELLS) $(MACRO_MODELS)

define scan_check_fails
	@$(call scan_check,$(1)) > $(CHECK_SIM)/$(3).log; status=$$?; cat $(CHECK_SIM)/$(3).log; \
	if [ $$status -eq 1 ] && grep -qF "$(2)" $(CHECK_SIM)/$(3).log; then \
	  echo "$@: the netlist check failed as expected"; \
	else \
	  echo "$@: the netlist check did not fail as expected (exit $$status), see $(CHECK_SIM)/$(3).log"; exit 1; \
	fi
endef

define scan_run
	rm -f $(CHECK_SIM)/$(3).vvp
	iverilog -g2005 -o $(CHECK_SIM)/$(3).vvp -s scan_shift_tb tb/scan_shift_tb.v $(SCAN_CELLS) $(MACRO_MODELS) $(1) \
	  > $(CHECK_SIM)/$(3)_compile.log 2>&1 || { cat $(CHECK_SIM)/$(3)_compile.log; exit 1; }
	timeout 600 vvp -n $(CHECK_SIM)/$(3).vvp +chains=$(2) > $(CHECK_SIM)/$(3).log 2>&1; echo "exit $$?" >> $(CHECK_SIM)/$(3).log
	@cat $(CHECK_SIM)/$(3).log
endef

scan-sim: $(SCAN_CELLS)
	$(scan_inputs)
	$(call scan_check,$(SCAN_NETLIST))
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_CHAINS),scan_sim)
	@grep -q '^SCAN PASS' $(CHECK_SIM)/scan_sim.log && grep -qx 'exit 0' $(CHECK_SIM)/scan_sim.log

# The damaged chain must be the only one to fail, and the run must end in
# $$fatal rather than a crash or a time-out.
scan-sim-damaged: $(SCAN_CELLS)
	$(scan_inputs)
	mkdir -p $(CHECK_SIM)/damaged
	python3 tb/scan_netlist.py damage $(SCAN_NETLIST) $(SCAN_CHAINS) --chain $(SCAN_DAMAGED_CHAIN) \
	  --out $(CHECK_SIM)/damaged/netlist.v
	$(call scan_check_fails,$(CHECK_SIM)/damaged/netlist.v,SCAN FAIL chain $(SCAN_DAMAGED_CHAIN): walk from,scan_damaged_check)
	$(call scan_run,$(CHECK_SIM)/damaged/netlist.v,$(SCAN_CHAINS),scan_damaged)
	@log=$(CHECK_SIM)/scan_damaged.log; \
	if grep -qx 'exit 1' $$log && grep -q '^SCAN FAIL chain $(SCAN_DAMAGED_CHAIN):' $$log \
	   && [ $$(grep -cE '^SCAN chain .* PASS$$' $$log) -eq 15 ]; then \
	  echo "scan-sim-damaged: chain $(SCAN_DAMAGED_CHAIN) failed as expected, the other 15 passed"; \
	else \
	  echo "scan-sim-damaged: the damaged netlist did not fail as expected, see $$log"; exit 1; \
	fi

# The last flop of the chain gets its SE tied low, and the netlist check must stop on that flop.
scan-sim-damaged-se: $(SCAN_CELLS)
	$(scan_inputs)
	mkdir -p $(CHECK_SIM)/damaged
	python3 tb/scan_netlist.py damage-se $(SCAN_NETLIST) $(SCAN_CHAINS) --chain $(SCAN_DAMAGED_CHAIN) \
	  --out $(CHECK_SIM)/damaged/netlist_se.v > $(CHECK_SIM)/damaged/se_flop.txt
	$(call scan_check_fails,$(CHECK_SIM)/damaged/netlist_se.v,SCAN FAIL flop $$(cat $(CHECK_SIM)/damaged/se_flop.txt): SE comes from 1'b0,scan_damaged_se)

# LANE CLOCK PAUSE AFTER A CORE RESET
CLOCK_PAUSE_DIR := $(BUILD)/bench_clock_pause
CLOCK_PAUSE_STUCK := $(CLOCK_PAUSE_DIR)/stuck_1
CLOCK_PAUSE_TERM := wire arm_now = stopped & stop_seen & may_write;

.PHONY: bench-clock-pause bench-clock-pause-stuck

define clock_pause_run
	@mkdir -p $(CLOCK_PAUSE_DIR)
	@log=$(CLOCK_PAUSE_DIR)/$(2).log; \
	timeout 120 $(1) +test=clock_pause +period_ns=0.941 > $$log 2>&1; status=$$?; \
	grep -E '^BENCH|\[clock_pause\]' $$log; \
	if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	  echo "$@: BENCH PASS"; \
	else \
	  echo "$@: BENCH FAIL (exit $$status), see $$log"; exit 1; \
	fi
endef

bench-clock-pause: $(BUILD)/sim/Vspree_lhm_tb
	$(call clock_pause_run,$<,clock_pause)

# The same case on a model whose stop-seen term is stuck at 1 in every lane. The copy must
# differ from the source in that one line, so a change to the term stops the build here.
$(CLOCK_PAUSE_STUCK)/Vspree_lhm_tb: $(RTL) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH)
	mkdir -p $(CLOCK_PAUSE_STUCK)
	sed "s/$(CLOCK_PAUSE_TERM)/wire arm_now = stopped \& 1'b1 \& may_write;/" rtl/lane_write.v > $(CLOCK_PAUSE_STUCK)/lane_write.v
	@test "$$(diff rtl/lane_write.v $(CLOCK_PAUSE_STUCK)/lane_write.v | grep -c '^>')" = 1 \
	  && grep -qF "wire arm_now = stopped & 1'b1 & may_write;" $(CLOCK_PAUSE_STUCK)/lane_write.v \
	  || { echo "$@: the stop-seen term of rtl/lane_write.v was not found once"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1fs -j $(THREADS) \
	  --top-module spree_lhm_tb --Mdir $(CLOCK_PAUSE_STUCK) -o Vspree_lhm_tb \
	  $(filter-out rtl/lane_write.v,$(RTL)) $(CLOCK_PAUSE_STUCK)/lane_write.v $(MACRO_MODELS) $(CELL_MODELS) $(BENCH) \
	  > $(CLOCK_PAUSE_STUCK)/build.log

bench-clock-pause-stuck: $(CLOCK_PAUSE_STUCK)/Vspree_lhm_tb
	$(call clock_pause_run,$<,clock_pause_stuck_1)

# LANE RELEASE AND PAUSE (design review, finding 21)
RELEASE_PAUSE_DIR := $(BUILD)/bench_release_pause
RELEASE_PAUSE_BEFORE := $(RELEASE_PAUSE_DIR)/before_21
RELEASE_PAUSE_LINE := stop_seen <= (stop_seen | stop_sync) \& ~arm_now;

.PHONY: bench-release-pause bench-release-pause-before

define release_pause_run
	@mkdir -p $(RELEASE_PAUSE_DIR)
	@log=$(RELEASE_PAUSE_DIR)/$(2).log; \
	timeout 300 $(1) +test=release_pause +period_ns=0.941 > $$log 2>&1; status=$$?; \
	grep -E '^BENCH|\[release_pause\]' $$log | tail -n 5; \
	result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$result" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then got=pass; \
	elif [ $$status -le 1 ] && [ -n "$$result" ]; then got=fail; else got="exit $$status"; fi; \
	if [ "$$got" = $(3) ]; then echo "$@: $$got as expected"; else echo "$@: expected $(3), got $$got, see $$log"; exit 1; fi
endef

bench-release-pause: $(BUILD)/sim/Vspree_lhm_tb
	$(call release_pause_run,$<,release_pause,pass)

# The lane write side as routed in route 5, before finding 21: the stop-seen flag is kept only while stopped.
# The case must fail on it.
$(RELEASE_PAUSE_BEFORE)/Vspree_lhm_tb: $(RTL) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH)
	mkdir -p $(RELEASE_PAUSE_BEFORE)
	sed "s/$(RELEASE_PAUSE_LINE)/stop_seen <= stopped \& (stop_seen | stop_sync) \& ~arm_now;/" rtl/lane_write.v > $(RELEASE_PAUSE_BEFORE)/lane_write.v
	@test "$$(diff rtl/lane_write.v $(RELEASE_PAUSE_BEFORE)/lane_write.v | grep -c '^>')" = 1 \
	  || { echo "the stop-seen line of rtl/lane_write.v was not found once"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1fs -j $(THREADS) \
	  --top-module spree_lhm_tb --Mdir $(RELEASE_PAUSE_BEFORE) -o Vspree_lhm_tb \
	  $(filter-out rtl/lane_write.v,$(RTL)) $(RELEASE_PAUSE_BEFORE)/lane_write.v $(MACRO_MODELS) $(CELL_MODELS) $(BENCH) \
	  > $(RELEASE_PAUSE_BEFORE)/build.log

bench-release-pause-before: $(RELEASE_PAUSE_BEFORE)/Vspree_lhm_tb
	$(call release_pause_run,$<,release_pause_before_21,fail)
