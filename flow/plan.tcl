# The pin, macro and region scripts share this plan. It is computed from the core outline and from each unit's
# cell area as synthesized, so it follows the netlist without edits.

# OUTLINE
set ::plan_block [ord::get_db_block]
set ::plan_dbu [$::plan_block getDbUnitsPerMicron]
set ::plan_core [$::plan_block getCoreArea]
set ::plan(x0) [expr {[$::plan_core xMin] / double($::plan_dbu)}]
set ::plan(y0) [expr {[$::plan_core yMin] / double($::plan_dbu)}]
set ::plan(x1) [expr {[$::plan_core xMax] / double($::plan_dbu)}]
set ::plan(y1) [expr {[$::plan_core yMax] / double($::plan_dbu)}]
set ::plan(width) [expr {$::plan(x1) - $::plan(x0)}]
set ::plan(height) [expr {$::plan(y1) - $::plan(y0)}]
set ::plan(row) 0.27
set ::plan(site) 0.054

# Fences are filled to FENCE_FILL of the outline, so repair buffers and the clock tree still fit inside.
set ::plan(fill) $::env(FENCE_FILL)
set ::plan(gap) 1.08
set ::plan(halo) 2.0
set ::plan(ring_width) 16.72
set ::plan(ring_height) 42.0

# UNIT AREAS
# Registers are named after their unit, so the first part of each instance name gives the unit.
array unset ::unit_area
foreach inst [$::plan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set unit [lindex [split $name /] 0]
  set area [expr {[$master getWidth] * [$master getHeight] / double($::plan_dbu * $::plan_dbu)}]
  if {[info exists ::unit_area($unit)]} {
    set ::unit_area($unit) [expr {$::unit_area($unit) + $area}]
  } else {
    set ::unit_area($unit) $area
  }
}

proc unit_area {unit} {
  if {[info exists ::unit_area($unit)]} {
    return $::unit_area($unit)
  }
  return 0.0
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# WEST COLUMN
set ::plan(west_area) [expr {[unit_area u_register_block] + [unit_area u_telemetry_fifo]}]
set ::plan(west_width) [snap [expr {max(6.0, $::plan(west_area) / ($::plan(fill) * $::plan(height)))}] $::plan(site)]
set ::plan(west_x1) [expr {$::plan(x0) + $::plan(west_width)}]

# EAST COLUMN
# pass_in and pass_out take two tracks a pin on M5 and M7 (M7's 0.064 um pitch binds), alternating layers.
set ::plan(pass_pitch) 0.128
set ::plan(pass_span) [expr {260 * $::plan(pass_pitch)}]
set ::plan(east_width) [snap [expr {$::plan(pass_span) + 2 * $::plan(gap)}] $::plan(site)]
# With the ring RAMs in the column it holds both side by side, 3 halos apart and flush with the core's east edge.
if {$::env(RING_COLUMN) eq "east"} {
  set ring_pair [expr {2 * $::plan(ring_width) + 4 * $::plan(halo)}]
  set ::plan(east_width) [snap [expr {max($::plan(east_width), $ring_pair)}] $::plan(site)]
}
set ::plan(east_x0) [expr {$::plan(x1) - $::plan(east_width)}]
set ::plan(pass_x0) [expr {$::plan(east_x0) + $::plan(gap)}]
set ::plan(pass_x1) [expr {$::plan(pass_x0) + $::plan(pass_span)}]
set ::plan(pass_stage_height) [snap [expr {[unit_area u_pass_through] / 2.0 / ($::plan(fill) * ($::plan(east_width) - $::plan(gap)))}] $::plan(row)]

# LANE TILES
# Five tiles in lane order west to east, each with its front end under its pins, its RAM pair above, and the
# pair's read data registers above that.
set ::plan(tile_width) [expr {($::plan(east_x0) - $::plan(west_x1)) / 5.0}]
set ::plan(regfile_width) 8.36
set ::plan(regfile_height) 28.0
set ::plan(channel) 7.0
set lane_heights {}
foreach lane {0 1 2 3 4} {
  set tile_x0 [expr {$::plan(west_x1) + $lane * $::plan(tile_width)}]
  set ::plan(tile_x0,$lane) $tile_x0
  set ::plan(tile_x1,$lane) [expr {$tile_x0 + $::plan(tile_width)}]
  set ::plan(tile_xc,$lane) [expr {$tile_x0 + $::plan(tile_width) / 2.0}]
  set area [expr {[unit_area "g_lane\[$lane\].u_front"] + [unit_area "g_lane\[$lane\].u_write"]}]
  lappend lane_heights [expr {$area / ($::plan(fill) * ($::plan(tile_width) - $::plan(gap)))}]
}
set ::plan(front_height) [snap [expr {max(10.0, [tcl::mathfunc::max {*}$lane_heights])}] $::plan(row)]
set ::plan(ram_y0) [expr {$::plan(y0) + $::plan(front_height) + $::plan(halo)}]
set ::plan(ram_y1) [expr {$::plan(ram_y0) + $::plan(regfile_height)}]

# The crossbar registers 640 read data bits, 128 a lane, right above each pair.
set ::plan(capture_area) [expr {128 * 0.35}]
set ::plan(capture_y0) [snap [expr {$::plan(ram_y1) + $::plan(halo)}] $::plan(row)]
set ::plan(capture_height) [snap [expr {max(2.16, $::plan(capture_area) / ($::plan(fill) * ($::plan(tile_width) - $::plan(gap))))}] $::plan(row)]
set ::plan(lane_top) [expr {$::plan(capture_y0) + $::plan(capture_height)}]

# CENTRE BAND
set ::plan(centre_height) [expr {$::plan(y1) - $::plan(lane_top)}]
set ::plan(ring_stacked) [expr {$::plan(centre_height) >= 2 * $::plan(ring_height) + 3 * $::plan(halo)}]
