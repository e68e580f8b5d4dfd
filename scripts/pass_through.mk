BUILD        ?= build
FLOW_HOME    ?= /opt/orfs/flow
PASS_NETLIST ?= $(BUILD)/flow/results/asap7/spree_lhm/base/6_final.v
PASS_DIR     ?= $(BUILD)/passcheck
PASS_BIT     ?= 5

PASS_CHECK = env FLOW_HOME=$(FLOW_HOME) python3 scripts/pass_through_check.py

.PHONY: pass-check pass-check-damaged

pass-check:
	@$(PASS_CHECK) $(PASS_NETLIST)

# DAMAGED NETLISTS
# Each copy carries one fault on bit PASS_BIT: a third register, stage 2 fed from the next bit's stage 1, stage 1
# bypassed, stage 1 clocked from rx_clk_0, a buffer ahead of stage 1 turned into an inverter. The check must fail
# on that bit alone and name the fault.
PASS_DAMAGE_CASES = extra:third.register \
	cross:stage.1.is.fed.from.pass_in.$(shell expr \( $(PASS_BIT) + 1 \) % 520).,.not \
	skip:reaches.port.pass_in.$(PASS_BIT)..through.1.of.2.registers \
	clock:clock:.clock.tree.reaches.port.rx_clk_0 \
	polarity:polarity.not.restored

pass-check-damaged:
	@mkdir -p $(PASS_DIR)
	@for case in $(PASS_DAMAGE_CASES); do \
	  kind=$${case%%:*}; reason=$${case#*:}; copy=$(PASS_DIR)/$$kind.v; result=$(PASS_DIR)/$$kind.txt; \
	  $(PASS_CHECK) --damage $$kind --bit $(PASS_BIT) --damaged $$copy $(PASS_NETLIST) > $$result 2>&1 \
	    || { echo "damage $$kind: the copy was not made"; tail -5 $$result; exit 1; }; \
	  $(PASS_CHECK) $$copy > $$result 2>&1; status=$$?; rm -f $$copy; \
	  [ $$status -ne 0 ] || { echo "damage $$kind: the check passed a damaged netlist"; exit 1; }; \
	  grep -qE "^FAIL pass-through: 519 of 520 bits" $$result && grep -qE "^bit $(PASS_BIT): .*$$reason" $$result \
	    || { echo "damage $$kind: the check failed, but not on the damage"; tail -5 $$result; exit 1; }; \
	  echo "damage $$kind: fails as it should ($$(grep -E "^bit $(PASS_BIT): " $$result))"; \
	done
