source [file join [file dirname [file normalize [info script]]] report_setup.tcl]

# TEN WORST SETUP ENDPOINTS
# One path per endpoint, with the unit of each end: the first level of the instance name, or the port.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port $name"
  }
  return [lindex [split $name /] 0]
}

set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lappend paths [list [get_property $path slack] $path]
}
set paths [lmap entry [lrange [lsort -real -index 0 $paths] 0 9] {lindex $entry 1}]
if {[llength $paths] == 0} {
  puts "FAIL: no setup path found"
  exit 1
}
puts [format "%-4s %9s  %-24s %-24s %s" rank "slack ps" "start unit" "end unit" "endpoint"]
set rank 0
foreach path $paths {
  incr rank
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts [format "%-4d %9.1f  %-24s %-24s %s" $rank [get_property $path slack] [unit_of $start] [unit_of $end] \
    [get_full_name $end]]
}
puts "PASS: ten worst setup endpoints listed"
