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

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# PARASITICS
# One extraction model serves both corners, as in sign-off; each corner reads it back by name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(ECO_OUTPUT)].eco.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# The timer's own unit is the second.
proc slack_summary {label} {
  set line [format "%-8s setup %8.1f ps  tns %9.1f ps  hold %8.1f ps" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
  puts $line
  return $line
}

file mkdir [file dirname $::env(ECO_REPORT)]
set report [open $::env(ECO_REPORT) w]
puts $report [slack_summary before]

# REPAIR
# Only endpoints that miss after extraction are patched. Fillers come out so that new buffers find room,
# and the nets whose pins changed are routed again from their old guides.
set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 0}]
if {$setup_miss || $hold_miss} {
  remove_fillers
  global_route -start_incremental
  if {$hold_miss} {
    repair_timing -hold -hold_margin 5 -verbose
  }
  if {$setup_miss} {
    repair_timing -setup -skip_last_gasp -verbose
  }
  detailed_placement
  global_route -end_incremental
  global_connect
  detailed_route -output_drc [file dirname $::env(ECO_REPORT)]/eco_drc.rpt -verbose 1
  filler_placement {FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
  global_connect
  puts $report "repair: setup $setup_miss, hold $hold_miss"
  write_db $::env(ECO_OUTPUT)
} else {
  # Extraction drops the router's patches from the database, so an unchanged design is passed on as routed.
  puts $report "nothing to repair"
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
}
close $report
