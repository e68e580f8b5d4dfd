source $::env(FLOW_SCRIPTS)/plan.tcl

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [string map {\\ {}} [$inst getName]] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# LANE RAM PAIRS
# Both macros of a pair are flipped in y, the low half in R180 and the high half in MX, so their pin edges
# (left edge, M4) face each other across the channel that holds the read address registers.
set pairs [dict create]
foreach entry [macros_of fakeregfile_64x64] {
  lassign $entry name inst
  if {![regexp {g_lane\[(\d)\]\.u_ram/u_(low|high)} $name -> lane half]} {
    utl::error FLW 910 "Lane RAM $name has no lane index."
  }
  dict set pairs $lane $half $inst
}
if {[dict size $pairs] != 5} {
  utl::error FLW 911 "Expected five lane RAM pairs, found [dict size $pairs]."
}

dict for {lane pair} $pairs {
  set centre $::plan(tile_xc,$lane)
  set low_x [expr {$centre - $::plan(channel) / 2.0 - $::plan(regfile_width)}]
  set high_x [expr {$centre + $::plan(channel) / 2.0}]
  place_fixed [dict get $pair low] $low_x $::plan(ram_y0) R180
  place_fixed [dict get $pair high] $high_x $::plan(ram_y0) MX
}

# RING RAMS
# In the centre band both ring banks are mirrored about the y axis (MY), so their pins face east towards the
# health logic. In the east column they stand in R0, pins west, centred on the core's height.
set rings [macros_of fakeram_256x64]
if {[llength $rings] != 2} {
  utl::error FLW 912 "Expected two ring RAMs, found [llength $rings]."
}
if {$::env(RING_COLUMN) eq "east"} {
  set ring_x [expr {$::plan(x1) - 2 * $::plan(ring_width) - 3 * $::plan(halo)}]
  set ring_y [snap [expr {($::plan(y0) + $::plan(y1) - $::plan(ring_height)) / 2.0}] $::plan(row)]
  foreach entry $rings {
    place_fixed [lindex $entry 1] $ring_x $ring_y $::env(RING_ORIENT)
    set ring_x [expr {$ring_x + $::plan(ring_width) + 3 * $::plan(halo)}]
  }
} else {
  set ring_x [expr {$::plan(west_x1) + $::plan(halo)}]
  set ring_y [expr {($::plan(lane_top) + $::plan(y1) - $::plan(ring_height)) / 2.0}]
  if {$::plan(ring_stacked)} {
    set ring_y [expr {$::plan(lane_top) + $::plan(halo)}]
  }
  foreach entry $rings {
    place_fixed [lindex $entry 1] $ring_x $ring_y $::env(RING_ORIENT)
    if {$::plan(ring_stacked)} {
      set ring_y [expr {$ring_y + $::plan(ring_height) + $::plan(halo)}]
    } else {
      set ring_x [expr {$ring_x + $::plan(ring_width) + 3 * $::plan(halo)}]
    }
  }
}

# HALOS
# Every macro keeps the same halo on all sides, so the rows beside it stop short and keep their end taps.
foreach entry [concat [macros_of fakeregfile_64x64] [macros_of fakeram_256x64]] {
  set inst [lindex $entry 1]
  set halo [expr {round($::plan(halo) * $::plan_dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
