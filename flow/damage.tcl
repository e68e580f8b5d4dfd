read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# TURNED RAM
foreach inst [$block getInsts] {
  if {[string match {g_lane?\[2?\].u_ram/u_low} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# MOVED PIN
set die [$block getDieArea]
set x [expr {[$die xCenter] / 1000.0 + 3.0}]
place_pin -pin_name {fec_data[0]} -layer M5 -location [list $x 0] -pin_size {0.024 0.4} -force_to_die_boundary

# WIDER DIE
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2160}] [$die yMax]]

write_db $::env(DAMAGED_ODB)
