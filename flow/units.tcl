read_db $::env(UNITS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS PER UNIT
# Lanes are summed over the five copies; macros are counted apart.
set cells {}
set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  set unit [regsub {^g_lane\[\d\]\.} [lindex [split $name /] 0] {lane.}]
  if {[llength [split $name /]] == 1} {
    set unit top
  }
  if {[$master isBlock]} {
    set unit "$unit (macro)"
  }
  dict incr cells $unit
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[dict exists $area $unit]} {
    set cell_area [expr {$cell_area + [dict get $area $unit]}]
  }
  dict set area $unit $cell_area
}
puts [format "%-28s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $cells]] {
  puts [format "%-28s %8d %10.1f" $unit [dict get $cells $unit] [dict get $area $unit]]
}
puts [format "%-28s %8d %10.1f" total [tcl::mathop::+ {*}[dict values $cells]] [tcl::mathop::+ {*}[dict values $area]]]
