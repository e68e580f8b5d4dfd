FLOW_HOME    ?= /opt/orfs/flow
FLOW_BUILD   ?= $(abspath $(BUILD)/flow)
FLOW_THREADS ?= 8
FLOW_CONFIG  := $(abspath flow/config.mk)
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/spree_lhm/base
FLOW_STAMPS  := $(FLOW_BUILD)/stamps
FLOW_CHECKS  := $(FLOW_BUILD)/checks

# The platform sets DONT_USE_CELLS with '=', so it only holds from the command line.
# DFFHQx4 has no scan twin; SDF and ICG cells come in by the scan swap and the RTL only.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The RTL is release 1.0's unless the make names the patched copies of release 1.2 (eco/eco.mk).
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))

ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) OUTLINE=$(OUTLINE) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' VERILOG_FILES='$(abspath $(FLOW_RTL))'

FLOW_OPENROAD = openroad -no_init -threads $(FLOW_THREADS) -exit

# STAGE INPUTS
FLOW_SYNTH_INPUTS     = $(FLOW_STAMPS)/settings.txt $(FLOW_RTL) constraints/func.sdc flow/config.mk \
	flow/scan_swap.tcl
FLOW_OUTLINE          = flow/outline_$(OUTLINE).mk
FLOW_FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth.hash $(FLOW_OUTLINE) flow/plan.tcl flow/pins.tcl flow/macros.tcl \
	flow/regions.tcl flow/pdn.tcl
FLOW_PLACE_INPUTS     = $(FLOW_STAMPS)/floorplan.hash flow/port_buffers.tcl flow/hold_port_buffers.tcl flow/place_repair.tcl flow/fence_adopt.tcl
FLOW_CTS_INPUTS       = $(FLOW_STAMPS)/place.hash flow/pre_cts.tcl flow/scan_stitch.tcl flow/hold_port_buffers.tcl flow/fence_adopt.tcl flow/post_cts.tcl \
	flow/shift_hold.tcl constraints/shift.sdc
FLOW_GRT_INPUTS       = $(FLOW_STAMPS)/cts.hash flow/fence_adopt.tcl
FLOW_ROUTE_INPUTS     = $(FLOW_STAMPS)/grt.hash
FLOW_ECO_INPUTS       = $(FLOW_STAMPS)/route.hash flow/eco.sh flow/eco.tcl flow/fence_adopt.tcl scripts/gray_buses.tcl \
	constraints/func.sdc constraints/shift.sdc
FLOW_ECO_ROUND_INPUTS = $(FLOW_STAMPS)/eco.hash flow/eco_round.sh flow/eco.sh flow/eco.tcl flow/fence_adopt.tcl scripts/gray_buses.tcl \
	constraints/func.sdc constraints/shift.sdc
FLOW_FINISH_INPUTS    = $(FLOW_STAMPS)/eco_round.hash flow/final_rc.tcl

# The settings that flow.mk passes on the command line count as synthesis inputs too.
$(FLOW_STAMPS)/settings.txt: FLOW_FORCE
	@mkdir -p $(FLOW_STAMPS)
	@echo "$(FLOW_DONT_USE) $(OUTLINE)" | cmp -s - $@ || echo "$(FLOW_DONT_USE) $(OUTLINE)" > $@

# Scan flops go in right after synthesis, in a session without constraints, so that the constraints of every
# later stage bind to them by name and the core is sized with them.
FLOW_SCAN_SWAP = && cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth_plain.odb && \
	env SCAN_ODB=$(FLOW_RESULTS)/1_synth.odb $(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/scan_swap.log flow/scan_swap.tcl

# Shift-mode hold repair on the built trees, in a session of its own with the shift constraints, then a look at
# func setup and hold on the result. The report of both is reports/cts_modes.txt.
FLOW_MODE_ENV = env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PLATFORM_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	FLOW_SCRIPTS=$(abspath flow) SHIFT_INPUT=$(FLOW_RESULTS)/4_cts.odb SHIFT_OUTPUT=$(FLOW_RESULTS)/4_cts.odb \
	SHIFT_REPORT=$(FLOW_BUILD)/reports/cts_modes.txt
FLOW_SHIFT_HOLD = && rm -f $(FLOW_BUILD)/reports/cts_modes.txt && \
	$(FLOW_MODE_ENV) SHIFT_SDC=constraints/shift.sdc SHIFT_MODE=shift SHIFT_REPAIR=1 \
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/cts_shift.log flow/shift_hold.tcl && \
	$(FLOW_MODE_ENV) SHIFT_SDC=constraints/func.sdc SHIFT_MODE=func SHIFT_REPAIR=0 FLOW_SCAN_EN_FREE=1 \
	$(FLOW_OPENROAD) -log $(FLOW_BUILD)/logs/cts_func.log flow/shift_hold.tcl && \
	cat $(FLOW_BUILD)/reports/cts_modes.txt

# The routed database is kept as 5_routed.odb. The ECO stage (flow/eco.sh) times func and shift on extracted
# wires, as sign-off does, repairs a mode only where it misses and writes 5_route.odb, which the finishing stage
# reads.
FLOW_ROUTED_COPY = && cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_routed.odb
FLOW_ECO_RUN = && mkdir -p $(FLOW_BUILD)/reports && env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	PLATFORM_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM FLOW_SCRIPTS=$(abspath flow) FLOW_THREADS=$(FLOW_THREADS) \
	flow/eco.sh $(FLOW_RESULTS) $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports/eco.txt

# Further ECO rounds (flow/eco_round.sh) from the ECO stage's last measured database, while a mode still misses.
# They rewrite 5_route.odb and keep their own report, reports/eco_round.txt.
FLOW_ECO_ROUND_RUN = && env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PLATFORM_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	FLOW_SCRIPTS=$(abspath flow) FLOW_THREADS=$(FLOW_THREADS) \
	flow/eco_round.sh $(FLOW_RESULTS) $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports/eco.txt $(FLOW_BUILD)/reports/eco_round.txt

# Each stage reruns only when the hash of its inputs' content differs from its stamp, so dates never matter.
# A stage's stamp is an input of the next one.
define flow_stage
$(FLOW_STAMPS)/$(1).hash: $(2) FLOW_FORCE
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$$$(cat $(2) | sha256sum | cut -c1-16); \
	if [ -f $$@ ] && [ "$$$$(cat $$@)" = "$$$$hash" ] && [ -f $(3) ]; then \
	  echo "flow $(1): inputs unchanged ($$$$hash)"; \
	else \
	  rm -f $$@; start=$$$$(date +%s); \
	  $$(ORFS) $(4) $(5) && echo $$$$hash > $$@ && \
	  echo "flow $(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/times.txt; \
	fi
endef

$(eval $(call flow_stage,synth,$(FLOW_SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth,$(FLOW_SCAN_SWAP)))
$(eval $(call flow_stage,floorplan,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,do-floorplan))
$(eval $(call flow_stage,place,$(FLOW_PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,do-place))
$(eval $(call flow_stage,cts,$(FLOW_CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,do-cts,$(FLOW_SHIFT_HOLD)))
$(eval $(call flow_stage,grt,$(FLOW_GRT_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb,do-5_1_grt))
$(eval $(call flow_stage,route,$(FLOW_ROUTE_INPUTS),$(FLOW_RESULTS)/5_routed.odb,do-5_2_route do-5_3_fillcell,$(FLOW_ROUTED_COPY)))
$(eval $(call flow_stage,eco,$(FLOW_ECO_INPUTS),$(FLOW_RESULTS)/5_route.odb,do-5_route.sdc,$(FLOW_ECO_RUN)))
$(eval $(call flow_stage,eco_round,$(FLOW_ECO_ROUND_INPUTS),$(FLOW_BUILD)/reports/eco_round.txt,do-5_route.sdc,$(FLOW_ECO_ROUND_RUN)))
$(eval $(call flow_stage,finish,$(FLOW_FINISH_INPUTS),$(FLOW_RESULTS)/6_final.gds,do-finish do-gds))

.PHONY: FLOW_FORCE flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-eco flow-eco-round flow-finish flow-units flow-check flow-check-damaged check-floorplan \
	check-floorplan-damaged check-floorplan-other ci-flow
FLOW_FORCE:

flow-synth: $(FLOW_STAMPS)/synth.hash
flow-floorplan: $(FLOW_STAMPS)/floorplan.hash
flow-place: $(FLOW_STAMPS)/place.hash
flow-cts: $(FLOW_STAMPS)/cts.hash
flow-grt: $(FLOW_STAMPS)/grt.hash
flow-route: $(FLOW_STAMPS)/route.hash
flow-eco: $(FLOW_STAMPS)/eco.hash
flow-eco-round: $(FLOW_STAMPS)/eco_round.hash
flow-finish: $(FLOW_STAMPS)/finish.hash

# CELLS PER UNIT
flow-units: flow-synth
	@mkdir -p $(FLOW_CHECKS)
	env UNITS_ODB=$(FLOW_RESULTS)/1_synth_plain.odb $(FLOW_OPENROAD) flow/units.tcl | tee $(FLOW_CHECKS)/units.txt

# CHECKS
FLOW_PLACED = $(FLOW_RESULTS)/3_place.odb
FLOW_CHECK_ENV = env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PLATFORM_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	CHECK_ODB=$(FLOW_PLACED)
FLOORPLAN_CHECK_ENV = env CHECK_ODB=$(FLOW_PLACED) CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	CHECK_CONFIG=flow/config.mk CHECK_OUTLINE=$(FLOW_OUTLINE)

flow-check: flow-place
	@mkdir -p $(FLOW_CHECKS)
	$(FLOW_CHECK_ENV) CHECK_SDC=constraints/func.sdc CHECK_MODE=func \
	  $(FLOW_OPENROAD) -log $(FLOW_CHECKS)/func.log flow/checks.tcl > /dev/null
	$(FLOW_CHECK_ENV) CHECK_SDC=constraints/shift.sdc CHECK_MODE=shift \
	  $(FLOW_OPENROAD) -log $(FLOW_CHECKS)/shift.log flow/checks.tcl > /dev/null
	python3 flow/log_check.py $(FLOW_CHECKS)/func.log $(FLOW_CHECKS)/shift.log

# A copy of the shift constraints without the engines' gated clock and with scan_en held at its port, and so at
# the gate's test enable, must fail the check on the registers behind the gate, which the timer leaves unclocked.
define shift_sdc_damaged
	sed -e '/scan_clk_engines/d' -e '/^ *\[get_pins -of_objects $$engine_gate/d' \
	  -e 's/^set_case_analysis 1 \[get_pins .*"lib_pin_name == SE"\]$$/set_case_analysis 1 [get_ports scan_en]/' \
	  constraints/shift.sdc > $(1)
	@test "$$(diff constraints/shift.sdc $(1) | grep -c '^>')" = 1 || { echo "$(1): no SE line replaced"; exit 1; }
	@! grep -q 'create_generated_clock\|scan_clk_engines' $(1) || { echo "$(1): the gated clock is still there"; exit 1; }
endef

flow-check-damaged: flow-place
	@mkdir -p $(FLOW_CHECKS)/damaged
	$(call shift_sdc_damaged,$(FLOW_CHECKS)/damaged/shift.sdc)
	$(FLOW_CHECK_ENV) CHECK_SDC=$(FLOW_CHECKS)/damaged/shift.sdc CHECK_MODE=shift \
	  $(FLOW_OPENROAD) -log $(FLOW_CHECKS)/damaged/shift.log flow/checks.tcl > /dev/null
	! python3 flow/log_check.py $(FLOW_CHECKS)/damaged/shift.log > $(FLOW_CHECKS)/damaged/check.txt
	@grep -qE 'FAIL: .*unconstrained endpoints: u_health/' $(FLOW_CHECKS)/damaged/check.txt \
	  || { echo "damaged shift constraints: no unconstrained engine register"; tail -5 $(FLOW_CHECKS)/damaged/check.txt; exit 1; }
	@echo "damaged shift constraints: $$(grep -c 'FAIL: .*unconstrained endpoints' $(FLOW_CHECKS)/damaged/check.txt) unconstrained endpoints fail"

check-floorplan: flow-place
	$(FLOORPLAN_CHECK_ENV) openroad -no_init -exit scripts/check_floorplan.tcl

# A copy with one lane RAM turned, one FEC pin moved to the south edge and the die widened must fail the floorplan
# check on each of the three.
check-floorplan-damaged: flow-place
	@mkdir -p $(FLOW_BUILD)/damaged
	env CHECK_ODB=$(FLOW_PLACED) DAMAGED_ODB=$(FLOW_BUILD)/damaged/3_place.odb openroad -no_init -exit flow/damage.tcl
	! $(FLOORPLAN_CHECK_ENV) CHECK_ODB=$(FLOW_BUILD)/damaged/3_place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/damaged/check.txt
	@for item in 'FAIL: .*lane 2' 'FAIL: .*fec_data' 'FAIL: die '; do \
	  grep -qE "$$item" $(FLOW_BUILD)/damaged/check.txt || { echo "damaged floorplan: no '$$item' line"; \
	  cat $(FLOW_BUILD)/damaged/check.txt; exit 1; }; done
	@grep '^FAIL' $(FLOW_BUILD)/damaged/check.txt

# Given the other outline's values, the check must fail on the die, the core, the utilization window and the ring
# RAMs' orientation.
check-floorplan-other: flow-place
	@mkdir -p $(FLOW_BUILD)/damaged
	! $(FLOORPLAN_CHECK_ENV) CHECK_OUTLINE=flow/outline_$(OTHER_OUTLINE).mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/damaged/check_other.txt
	@for item in 'FAIL: die ' 'FAIL: core ' 'FAIL: utilization ' 'FAIL: .*pins face the health logic'; do \
	  grep -qE "$$item" $(FLOW_BUILD)/damaged/check_other.txt || { echo "$(OTHER_OUTLINE) values: no '$$item' line"; \
	  cat $(FLOW_BUILD)/damaged/check_other.txt; exit 1; }; done
	@grep '^FAIL' $(FLOW_BUILD)/damaged/check_other.txt

ci-flow: flow-check flow-check-damaged check-floorplan check-floorplan-damaged check-floorplan-other
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED) --out $(BUILD)/signoff_early

# LAYOUT PICTURE
# The routed picture in runs/ comes from the final GDS.
.PHONY: flow-picture
flow-picture: flow-finish
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_RESULTS)/6_final.gds runs/routed.png
