# GRAY SYNCHRONIZERS
# Every Gray bus enters the first stage (meta) of a sync_cell. The wide cells in read control and health carry
# one slice per lane. Fields: cell pattern, slice width, bus label, source clock, capture clock, source unit.
set gray_cells {
  {^u_read_control/u_wptr_sync$}           7  "lane %d write pointer"   rx_clk_%d core_clk  {g_lane[%d].u_write/}
  {^g_lane\[(\d)\]\.u_write/u_rptr_sync$}  7  "lane %d read pointer"    core_clk  rx_clk_%d {u_read_control/}
  {^u_health/u_error_sync$}                16 "lane %d error counter"   rx_clk_%d core_clk  {g_lane[%d].u_front/}
  {^u_telemetry_fifo/u_wptr_sync$}         4  "telemetry write pointer" apb_clk   core_clk  {u_telemetry_fifo/}
  {^u_telemetry_fifo/u_rptr_sync$}         4  "telemetry read pointer"  core_clk  apb_clk   {u_telemetry_fifo/}
}
set gray_bus_count 17

# Buses are keyed by label, in the order the block first lists one of their bits, and each bus keeps its bits in
# block order too. The ECO's bounds file follows that order, so it must not be sorted here.
proc gray_buses {} {
  set buses [dict create]
  set level_cells [dict create]
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(.*/u_\w+_sync)/meta(?:\[(\d+)\])?\$} $name -> cell index]} {
      continue
    }
    if {$index eq ""} {
      set index 0
    }

    set known 0
    foreach {pattern width label source_clock capture_clock source_unit} $::gray_cells {
      if {![regexp $pattern $cell -> cell_lane]} {
        continue
      }
      set known 1
      set lane [expr {$cell_lane ne "" ? $cell_lane : $index / $width}]
      set bus [format $label $lane]
      set bit [expr {$index % $width}]
      if {[dict exists $buses $bus bits $bit]} {
        lappend problems "$bus has two first stages for bit $bit"
      }
      dict set buses $bus bits $bit [$inst getName]
      dict set buses $bus width $width
      dict set buses $bus source_clock [format $source_clock $lane]
      dict set buses $bus capture_clock [format $capture_clock $lane]
      dict set buses $bus source_unit [format $source_unit $lane]
    }

    if {!$known && ![dict exists $level_cells $cell]} {
      if {[regexp {_(wptr|rptr|error)_sync$} $cell]} {
        lappend problems "$cell looks like a Gray synchronizer but matches no known bus"
      }
      dict set level_cells $cell 1
    }
  }

  if {[dict size $buses] != $::gray_bus_count} {
    lappend problems "[dict size $buses] Gray buses found, $::gray_bus_count expected"
  }
  return [dict create buses $buses level_cells [dict keys $level_cells] problems $problems]
}
