export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = spree_lhm
export DESIGN_NICKNAME = spree_lhm
export PLATFORM        = asap7

# DESIGN
# The SRAM simulation models under rtl/macros stay out: synthesis sees the macros as Liberty black boxes.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SCRIPTS  = $(PROJECT_ROOT)/flow

MACRO_VIEWS = fakeregfile_64x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_VIEWS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# CORNERS
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT first gives the flops and clock buffers; RVT stays for the port drivers and the clock gate.
export ASAP7_USE_VT            = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 941
export ABC_AREA                = 1
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
# The outline and what follows from it: flow/outline_frozen.mk (release 1.0) or flow/outline_compact.mk.
OUTLINE ?= frozen
include $(PROJECT_ROOT)/flow/outline_$(OUTLINE).mk

export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/regions.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
export DONT_BUFFER_PORTS        = 0
export HOLD_SLACK_MARGIN        = 10
export SETUP_SLACK_MARGIN       = 0
export TNS_END_PERCENT          = 100

# Route 1 read slews up to 31% above the global-route estimate on long nets, so every buffering pass aims 25% under
# the limit and the ECO stage mends the rest on extracted wires.
export SLEW_MARGIN              = 25
export PRE_RESIZE_TCL           = $(FLOW_SCRIPTS)/port_buffers.tcl
export POST_RESIZE_TCL          = $(FLOW_SCRIPTS)/place_repair.tcl

# The detailed placement improver moves cells out of their fences, so it stays off.
export ENABLE_DPO               = 0

# SCAN CONTROLS
# The flow leaves scan_en, scan_mode and scan_clk free, so hold repair covers the shift paths and the three nets
# get buffered (see constraints/func.sdc).
export FLOW_SCAN_EN_FREE = 1

# CLOCK TREE
# pre_cts.tcl stitches the chains and takes the SRAMs off the tree; post_cts.tcl hangs them on the register tree.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export FLOW_SDC               = $(SDC_FILE)

# Metrics reports time paths from the clock ports, which the clock muxes make slow to trace; the sign-off
# command and the project's own reports give the figures.
export SKIP_REPORT_METRICS = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Repair at global routing legalizes new buffers, which must join the fences they land in first.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/fence_adopt.tcl

# FINISHING
# The fakeregfile views have no GDS, so the merge allows their cells empty.
export GDS_ALLOW_EMPTY      = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_rc.tcl
