# LIBRARIES
define_corners slow fast
set libs $::env(PLATFORM_LIBS)
foreach lib [concat [glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_SS_nldm_211120.lib.gz] \
  [glob $libs/asap7sc7p5t_INVBUF_{L,R,SL}VT_SS_nldm_220122.lib.gz] [glob $libs/asap7sc7p5t_SEQ_{L,R,SL}VT_SS_nldm_220123.lib] \
  $libs/fakeregfile_64x64.lib $libs/fakeram_256x64.lib] {
  read_liberty -corner slow $lib
}
foreach lib [concat [glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_FF_nldm_211120.lib.gz] \
  [glob $libs/asap7sc7p5t_INVBUF_{L,R,SL}VT_FF_nldm_220122.lib.gz] [glob $libs/asap7sc7p5t_SEQ_{L,R,SL}VT_FF_nldm_220123.lib] \
  $libs/fakeregfile_64x64.lib $libs/fakeram_256x64.lib] {
  read_liberty -corner fast $lib
}

read_db $::env(SHIFT_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The timer's own unit is the second.
proc slack_line {label} {
  return [format "%-7s %-6s setup %8.1f ps  hold %8.1f ps  tns hold %9.1f ps" $label $::env(SHIFT_MODE) \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
    [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
}

file mkdir [file dirname $::env(SHIFT_REPORT)]
set report [open $::env(SHIFT_REPORT) a]
puts $report [slack_line before]

# SHIFT HOLD
# The tree stage repairs func alone. In shift every tree hangs from scan_clk, and the port budgets count from the
# mean arrival over all trees, so the scan inputs into the late core tree and the outputs of the early apb and lane
# trees miss hold there. Delay cells go on those paths here, so that routing sees them.
if {$::env(SHIFT_REPAIR)} {
  # Register to register paths run on the same tree in both modes and were repaired in func with the flow's
  # margin, so this session leaves them out and repairs only the paths from and to the ports.
  set_false_path -hold -from [all_registers] -to [all_registers]
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin 25 -verbose
  source $::env(FLOW_SCRIPTS)/fence_adopt.tcl
  detailed_placement
  check_placement
  global_connect
  estimate_parasitics -placement
  puts $report [slack_line after]
  report_checks -path_delay min -group_path_count 5 -format end > [file rootname $::env(SHIFT_REPORT)]_hold_ends.txt
  write_db $::env(SHIFT_OUTPUT)
} else {
  report_checks -path_delay max -group_path_count 10 -format end > [file rootname $::env(SHIFT_REPORT)]_setup_ends.txt
}
close $report
