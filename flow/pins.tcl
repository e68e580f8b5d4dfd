source $::env(FLOW_SCRIPTS)/plan.tcl

set ::pin_block [ord::get_db_block]
set ::pin_tech [[ord::get_db] getTech]
set die [$::pin_block getDieArea]
set ::die_x0 [expr {[$die xMin] / double($::plan_dbu)}]
set ::die_y0 [expr {[$die yMin] / double($::plan_dbu)}]
set ::die_x1 [expr {[$die xMax] / double($::plan_dbu)}]
set ::die_y1 [expr {[$die yMax] / double($::plan_dbu)}]

# Pins on an edge alternate between two layers of that edge's direction, each at least two of its tracks
# from its neighbour on the same layer, centred on the layer's tracks.
proc place_edge_pins {pins edge layers from to} {
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [$::pin_block findTrackGrid [$::pin_tech findLayer $layer]]
    set position [expr {$from + ($index + 0.5) * $step}]
    if {$edge in {north south}} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set position [expr {($origin + round(($position * $::plan_dbu - $origin) / double($pitch)) * $pitch) / double($::plan_dbu)}]
    set width [expr {[[$::pin_tech findLayer $layer] getWidth] / double($::plan_dbu)}]
    switch $edge {
      north { set location [list $position $::die_y1]; set size [list $width 0.4] }
      south { set location [list $position $::die_y0]; set size [list $width 0.4] }
      west  { set location [list $::die_x0 $position]; set size [list 0.4 $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# NORTH EDGE
# core_clk sits at the middle of the edge; the failover pins lie above the health and failover logic at the
# west end, and the FEC word spreads over the crossbar.
set middle [expr {($::die_x0 + $::die_x1) / 2.0}]
place_edge_pins core_clk north {M7} [expr {$middle - 0.2}] [expr {$middle + 0.2}]
place_edge_pins core_rst_n north {M7} [expr {$middle + 0.4}] [expr {$middle + 0.8}]

set fec_pins [concat [bus fec_data 512] fec_valid [bus fec_epoch 4]]
set fov_pins [concat fov_req_valid [bus fov_req_epoch 4] [bus fov_req_map 12] fov_ack [bus fov_far_epoch 4] [bus fov_far_map 12]]
set west_half [concat $fov_pins [lrange $fec_pins 0 255]]
set east_half [lrange $fec_pins 256 end]
place_edge_pins $west_half north {M5 M7} $::plan(west_x1) [expr {$middle - 1.0}]
place_edge_pins $east_half north {M5 M7} [expr {$middle + 1.0}] [expr {$::plan(east_x0) - $::plan(gap)}]
place_edge_pins [bus pass_in 520] north {M5 M7} $::plan(pass_x0) $::plan(pass_x1)

# SOUTH EDGE
# Each lane's pins lie under its own tile, with its clock at the middle of them.
foreach lane {0 1 2 3 4} {
  set centre $::plan(tile_xc,$lane)
  set half [expr {0.4 * $::plan(tile_width)}]
  set lane_pins [concat [bus rx_data_$lane 128] rx_valid_$lane rx_rst_n_$lane]
  place_edge_pins [lrange $lane_pins 0 64] south {M5 M7} [expr {$centre - $half}] [expr {$centre - 0.4}]
  place_edge_pins rx_clk_$lane south {M7} [expr {$centre - 0.2}] [expr {$centre + 0.2}]
  place_edge_pins [lrange $lane_pins 65 end] south {M5 M7} [expr {$centre + 0.4}] [expr {$centre + $half}]
}
place_edge_pins [bus pass_out 520] south {M5 M7} $::plan(pass_x0) $::plan(pass_x1)

# WEST EDGE
# Scan pins at the south end, telemetry, then APB with apb_clk at the middle of the edge.
set west_middle [expr {($::die_y0 + $::die_y1) / 2.0}]
set scan_pins [concat scan_clk scan_mode scan_en [bus scan_in 16] [bus scan_out 16]]
set telemetry_pins [concat [bus telem_tdata 32] telem_tvalid telem_tlast telem_tready]
set apb_pins [concat apb_rst_n apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
  [bus apb_prdata 32] apb_pready apb_pslverr irq]
set south_of_clock [concat $scan_pins $telemetry_pins [lrange $apb_pins 0 15]]
set north_of_clock [lrange $apb_pins 16 end]
place_edge_pins $south_of_clock west {M4 M6} [expr {$::die_y0 + 0.1 * $::plan(height)}] [expr {$west_middle - 0.4}]
place_edge_pins apb_clk west {M6} [expr {$west_middle - 0.2}] [expr {$west_middle + 0.2}]
place_edge_pins $north_of_clock west {M4 M6} [expr {$west_middle + 0.4}] [expr {$::die_y1 - 0.1 * $::plan(height)}]
