source $::env(FLOW_SCRIPTS)/plan.tcl

proc fence {name x0 y0 x1 y1 patterns} {
  set region [odb::dbRegion_create $::plan_block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $::plan_dbu)}] [expr {round($y0 * $::plan_dbu)}] \
    [expr {round($x1 * $::plan_dbu)}] [expr {round($y1 * $::plan_dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$::plan_block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 920 [format "Fence %s: %d cells in %.1f x %.1f um at (%.1f, %.1f)." \
    $name $members [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}

set half_gap [expr {$::plan(gap) / 2.0}]

# WEST COLUMN
fence west $::plan(x0) $::plan(y0) $::plan(west_x1) $::plan(y1) \
  {^u_register_block/ ^u_telemetry_fifo/ ^u_clock_reset/u_apb_mux/ ^u_clock_reset/u_apb_reset/}

# LANE TILES
# Tiles stop half a gap short of each other, so clock and repair buffers keep a channel between them.
foreach lane {0 1 2 3 4} {
  set x0 [expr {$::plan(tile_x0,$lane) + $half_gap}]
  set x1 [expr {$::plan(tile_x1,$lane) - $half_gap}]
  fence lane_$lane $x0 $::plan(y0) $x1 [expr {$::plan(y0) + $::plan(front_height)}] \
    [list "^g_lane\\\[$lane\\\]\\.u_front/" "^g_lane\\\[$lane\\\]\\.u_write/" \
      "^u_clock_reset/g_lane\\\[$lane\\\]\\.u_mux/" "^u_clock_reset/g_lane\\\[$lane\\\]\\.u_reset/"]

  set first [expr {128 * $lane}]
  set bits {}
  for {set bit $first} {$bit < $first + 128} {incr bit} {
    lappend bits $bit
  }
  fence capture_$lane $x0 $::plan(capture_y0) $x1 $::plan(lane_top) \
    [list "^u_crossbar/capture_data\\\[([join $bits |])\\\]"]
}

# PASS-THROUGH
# The first stage sits by pass_in on the north edge and the second by pass_out on the south edge.
set x0 [expr {$::plan(east_x0) + $half_gap}]
fence pass_north $x0 [expr {$::plan(y1) - $::plan(pass_stage_height)}] $::plan(x1) $::plan(y1) {^u_pass_through/stage_north}
fence pass_south $x0 $::plan(y0) $::plan(x1) [expr {$::plan(y0) + $::plan(pass_stage_height)}] {^u_pass_through/stage_south}

# CLOCK ROOTS
# The core clock mux sits right under core_clk, so the tree starts where the clock enters; the lane and apb
# muxes and reset synchronizers join their own tile or the west column above.
set middle [expr {($::plan(x0) + $::plan(x1)) / 2.0}]
fence core_clock [expr {$middle - 1.08}] [expr {$::plan(y1) - 1.08}] [expr {$middle + 1.08}] $::plan(y1) \
  {^u_clock_reset/u_core_mux/}
