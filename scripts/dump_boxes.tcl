# Writes one line per instance: unit, master kind and box in um.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set unit [$block getDefUnits]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}] [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [[$inst getMaster] getType]
  set box [$inst getBBox]
  set unit_name [lindex [split $name "/."] 0]
  puts $out "$kind $unit_name [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]"
}
close $out
