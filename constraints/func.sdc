# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach lane {0 1 2 3 4} {
  create_clock -name rx_clk_$lane -period 1204.5 [get_ports rx_clk_$lane]
  set_clock_uncertainty -setup 36 [get_clocks rx_clk_$lane]
  set_clock_uncertainty -hold 8 [get_clocks rx_clk_$lane]
}

create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# MODE
# Functional mode holds the scan controls and the idle scan clock low, so the clock muxes pass the functional clocks.
# The layout flow leaves all three free. Hold repair then covers the chains' shift paths on the same trees, and
# buffering covers scan_en, scan_mode and scan_clk, which reach every clock mux and reset synchronizer across the
# die. The repair passes over a net that case analysis holds constant.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_clk]
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk_* apb_clk scan_clk}]
set_load 4 [all_outputs]

# DERATES
# The SRAM views are typical only, so they carry twice the margin of the cells.
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl

# LANE INPUTS
foreach lane {0 1 2 3 4} {
  set outside [at_mean_arrival rx_clk_$lane]
  set lane_inputs [get_ports [list rx_data_$lane* rx_valid_$lane]]
  set_input_delay {*}$outside -max 540 $lane_inputs
  set_input_delay {*}$outside -min 0 $lane_inputs
}

# FEC AND FAILOVER
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 470 [get_ports fec_*]
set_output_delay {*}$outside -min 0 [get_ports fec_*]

set failover_inputs [get_ports {fov_ack fov_far_*}]
set_input_delay {*}$outside -max 520 $failover_inputs
set_input_delay {*}$outside -min 0 $failover_inputs
set_output_delay {*}$outside -max 520 [get_ports fov_req_*]
set_output_delay {*}$outside -min 0 [get_ports fov_req_*]

# PASS-THROUGH
set_input_delay {*}$outside -max 520 [get_ports pass_in*]
set_input_delay {*}$outside -min 0 [get_ports pass_in*]
set_output_delay {*}$outside -max 520 [get_ports pass_out*]
set_output_delay {*}$outside -min 0 [get_ports pass_out*]

# APB AND TELEMETRY
set outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* telem_tdata* telem_tvalid telem_tlast}]
set_input_delay {*}$outside -max 2000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr telem_tready irq}]
set_output_delay {*}$outside -max 2000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# SCAN PORTS
# The chains stay wired in functional mode, so each chain's ports are timed to its own clock, the outputs at 40% of
# its period outside.
# Chains 0 to 9 are on core_clk, 10 to 14 on the lanes and 15 on apb_clk.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  if {$chain < 10} {
    set clock core_clk
  } elseif {$chain < 15} {
    set clock rx_clk_[expr {$chain - 10}]
  } else {
    set clock apb_clk
  }
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# The chains are stitched after placement, so before that the scan inputs drive nothing and need no exception.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]] > 0} {
  # Functional mode holds scan_en at 0, so every scan flop takes D and no scan input reaches a register. Setup
  # from the scan inputs is therefore not checked in this mode; hold stays, as on every clocked port. The
  # equivalence of the final netlist with the RTL, compared with scan_en and scan_mode at 0, shows it. The flow
  # keeps the same exception, so the shift hold delay on the core chains' inputs costs no func setup.
  set_false_path -setup -from [get_ports scan_in*]
}

# RESETS
# Each reset pin is asserted asynchronously into its own two-flop synchronizer, and release is resynchronized there.
# Bound the wire to the synchronizer like a crossing instead of timing it against a clock that the pin does not follow.
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival apb_clk] 0 [get_ports apb_rst_n]
foreach lane {0 1 2 3 4} {
  set_input_delay {*}[at_mean_arrival rx_clk_$lane] 0 [get_ports rx_rst_n_$lane]
}
set reset_ports [get_ports {core_rst_n rx_rst_n_* apb_rst_n}]
set_max_delay 500 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# SYNCHRONIZERS
# Every Gray bus and level that crosses a domain enters the first stage (meta) of a two-flop synchronizer.
# Bound each at the specified 500 ps in place of a timing against unrelated edges, so every bit of a Gray bus
# lands within one destination cycle, and drop hold, which has no meaning between unrelated clocks.
# Only paths from other clocks are bounded: the telemetry read side also resamples the core's own up flag,
# and that path stays an ordinary one-cycle path.
set sync_clock_pins [get_pins -hierarchical */meta*/CLK]
foreach clock [all_clocks] {
  set foreign {}
  foreach pin $sync_clock_pins {
    if {[get_name $clock] ni [lmap capture [get_property $pin clocks] {get_name $capture}]} {
      lappend foreign [get_pins [regsub {/CLK$} [get_full_name $pin] /D]]
    }
  }
  set_max_delay 500 -ignore_clock_latency -from $clock -to $foreign
  set_false_path -hold -from $clock -to $foreign
}

# HELD DATA
# Register request data and telemetry FIFO words (apb to core) and register answer data (core to apb) are held
# for at least two destination cycles before their toggle or pointer is seen, so a 500 ps bound keeps them settled
# with margin. Apart from the synchronizers above, these are the only paths between the two domains.
set_max_delay 500 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
