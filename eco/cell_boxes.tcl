read_db $::env(BOXES_ODB)
set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set out [open $::env(BOXES_OUT) w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {[$box xMin] / $unit}] \
    [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}
close $out
