# SCAN INPUTS
# Read after constraints/func.sdc for sign-off and hand-off. Each scan input gets 40% of its chain's clock outside,
# as in shift. The layout flow keeps the 10% of constraints/func.sdc, because shift hold needs up to 0.2 ns of delay
# on the core chains' inputs at FF, and at 40% that delay missed func setup by 0.15 ns at SS.
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  if {$chain < 10} {
    set clock core_clk
  } elseif {$chain < 15} {
    set clock rx_clk_[expr {$chain - 10}]
  } else {
    set clock apb_clk
  }
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr {0.4 * [get_property [get_clocks $clock] period]}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
}

# The chains are stitched after placement, so before that the scan inputs drive nothing and need no exception.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]] > 0} {
  # Functional mode holds scan_en at 0, so every scan flop takes D and no scan input reaches a register. Setup
  # from the scan inputs is therefore not checked in this mode; hold stays, as on every clocked port. The
  # equivalence of the final netlist with the RTL, compared with scan_en and scan_mode at 0, shows it.
  set_false_path -setup -from [get_ports scan_in*]
}
