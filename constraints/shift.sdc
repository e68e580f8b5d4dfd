# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Scan shift holds both controls high, so every clock mux passes scan_clk and every clock gate is open.
# The functional clock pins rest low, as the muxes deselect them. scan_en is held at the scan flops' SE pins
# rather than at its port: the timer passes no clock through a clock gate whose test enable is held at 1, which
# would leave the registers behind the health engines' gate unclocked. The gate's test enable is timed instead,
# from scan_en as a data input.
set scan_flops [get_cells -filter "ref_name =~ SDFH*" *]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
foreach port {core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 rx_clk_4 apb_clk} {
  set_case_analysis 0 [get_ports $port]
}

# GATED CLOCK
# The 1,000 registers behind the engines' gate get a clock of their own, scan_clk through the open gate with its
# full latency. Left on scan_clk, they would move the register nearest the mean arrival of scan_clk, which the
# port budgets count from, from a lane tree to the late gated tree. The chains are stitched after placement, and
# until then no shift path reaches the gated registers, so the clock comes with the chains.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]] > 0} {
  set engine_gate [get_cells -filter "ref_name =~ ICG*" *]
  create_generated_clock -name scan_clk_engines -combinational -source [get_ports scan_clk] \
    [get_pins -of_objects $engine_gate -filter "lib_pin_name == GCLK"]
  set_clock_uncertainty -setup 150 [get_clocks scan_clk_engines]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk_engines]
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

# PORTS
# Every data port is timed against scan_clk, 40% of the period outside.
set outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {rx_data_* rx_valid_* fov_ack fov_far_* pass_in* apb_psel apb_penable apb_pwrite apb_paddr*
  apb_pwdata* telem_tdata* telem_tvalid telem_tlast scan_in* scan_en}]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

set data_outputs [get_ports {fec_* fov_req_* pass_out* apb_prdata* apb_pready apb_pslverr telem_tready irq scan_out*}]
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# RESETS
# Reset pins stay asynchronous in shift: each is bounded to its own synchronizer like a crossing.
set reset_ports [get_ports {core_rst_n rx_rst_n_* apb_rst_n}]
set_input_delay {*}$outside 0 $reset_ports
set_max_delay 500 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# SCAN FLOP DATA INPUTS
# scan_en is 1 in shift, and a scan flop's next state is (SE ? SI : D), so its D input captures nothing. The D pins'
# checks are cut, setup and hold, so that the functional paths between the trees and from the data ports, which
# no shift cycle uses, are not timed against scan_clk. The SI paths, the ports' own budgets into SI and out of the
# chains, and every clock pin stay timed.
# make scan-sim proves it on the final netlist: it walks the 16 chains from scan_in to scan_out, finds every scan
# flop on exactly one of them, and traces every SE pin back to scan_en through buffers only.
set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
