set libs $::env(PLATFORM_LIBS)
foreach lib [concat [glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_FF_nldm_211120.lib.gz] \
  [glob $libs/asap7sc7p5t_INVBUF_{L,R,SL}VT_FF_nldm_220122.lib.gz] [glob $libs/asap7sc7p5t_SEQ_{L,R,SL}VT_FF_nldm_220123.lib] \
  $libs/fakeregfile_64x64.lib $libs/fakeram_256x64.lib] {
  read_liberty $lib
}
read_db $::env(ARRIVALS_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVALS_SPEF)

# CLOCK ARRIVAL AND HOLD SLACK OF EVERY REGISTER AT FF
# One line a flop: name, clock arrival at its CLK pin and the hold slack at its D pin, both in ps.
set out [open $::env(ARRIVALS_OUT) w]
set count 0
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {![string match SDFH* $master] && ![string match DFF* $master]} {
    continue
  }
  set clock [get_pins -of_objects $inst -filter "name == CLK"]
  set data [get_pins -of_objects $inst -filter "name == D"]
  if {[llength $clock] != 1 || [llength $data] != 1} {
    error "[get_full_name $inst] ($master) has no single CLK and D pin"
  }
  set arrival [get_property $clock arrival_min_rise]
  set slack [get_property $data slack_min]
  if {$arrival eq "" || $slack eq ""} {
    error "no arrival or slack at [get_full_name $inst]"
  }
  puts $out [format "%s %.2f %.2f" [get_full_name $inst] $arrival $slack]
  incr count
}
close $out
puts "arrivals: $count registers"
