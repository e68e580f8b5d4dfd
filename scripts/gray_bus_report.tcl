source [file join [file dirname [info script]] report_setup.tcl]

set delay_limit 500.0
set spread_limit 100.0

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
set expected_buses 17

set first_stages [dict create]
set level_cells [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(.*/u_\w+_sync)/meta(?:\[(\d+)\])?\$} $name -> cell index]} {
    continue
  }
  if {$index eq ""} {
    set index 0
  }
  dict set first_stages $cell $index [$inst getName]
}

set problems {}
set buses [dict create]
dict for {cell stages} $first_stages {
  set known 0
  foreach {pattern width label source_clock capture_clock source_unit} $gray_cells {
    if {![regexp $pattern $cell -> cell_lane]} {
      continue
    }
    set known 1
    foreach index [dict keys $stages] {
      set lane [expr {$cell_lane ne "" ? $cell_lane : $index / $width}]
      set bus [format $label $lane]
      dict set buses $bus bits [expr {$index % $width}] [dict get $stages $index]
      dict set buses $bus width $width
      dict set buses $bus source_clock [format $source_clock $lane]
      dict set buses $bus capture_clock [format $capture_clock $lane]
      dict set buses $bus source_unit [format $source_unit $lane]
    }
  }
  if {!$known} {
    if {[regexp {_(wptr|rptr|error)_sync$} $cell]} {
      lappend problems "$cell looks like a Gray synchronizer but matches no known bus"
    }
    dict set level_cells $cell 1
  }
}

puts "found     [dict size $buses] Gray buses and [dict size $level_cells] level synchronizers (not reported)"
if {[dict size $buses] != $expected_buses} {
  lappend problems "[dict size $buses] Gray buses found, $expected_buses expected"
}

# REGISTER CLOCK PINS
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [$pin instance]] $pin
}

# BIT ARRIVALS
# A bit's delay is its latest arrival at the first stage less the clock's arrival at the source register, so
# clock latency drops out as in the SDC's bound.
proc bit_delay {stage_name bus} {
  global clock_pin_of
  set source_clock [dict get $bus source_clock]
  set capture_clock [dict get $bus capture_clock]
  set data_pin [get_pins -quiet "$stage_name/D"]
  if {[llength $data_pin] != 1} {
    return [list error "no D pin on [string map {\\ {}} $stage_name]"]
  }
  set sources [get_fanin -to $data_pin -startpoints_only -only_cells -flat]
  if {[llength $sources] != 1} {
    return [list error "[get_full_name $data_pin] has [llength $sources] startpoints, not one register"]
  }
  set source [get_full_name [lindex $sources 0]]
  if {![dict exists $clock_pin_of $source]} {
    return [list error "[get_full_name $data_pin] starts at $source, which is no register"]
  }
  set unit [dict get $bus source_unit]
  if {[string range $source 0 [string length $unit]-1] ne $unit} {
    return [list error "[get_full_name $data_pin] starts at $source, outside $unit"]
  }
  set clock [get_clocks -quiet $source_clock]
  if {[llength $clock] != 1} {
    return [list error "no clock $source_clock"]
  }
  set launch 0.0
  if {[get_property $clock is_propagated]} {
    set launch [clock_arrival [dict get $clock_pin_of $source] $source_clock]
    if {$launch eq ""} {
      return [list error "$source is not clocked by $source_clock"]
    }
  }

  set latest {}
  foreach path [find_timing_paths -to $data_pin -path_delay max -group_path_count 2 -endpoint_path_count 2] {
    if {[get_name [get_property $path startpoint_clock]] ne $source_clock || \
      [get_name [get_property $path endpoint_clock]] ne $capture_clock} {
      return [list error "[get_full_name $data_pin] is timed from [get_name [get_property $path startpoint_clock]] to\
        [get_name [get_property $path endpoint_clock]], not $source_clock to $capture_clock"]
    }
    if {![$path is_path_delay]} {
      return [list error "[get_full_name $data_pin] has no set_max_delay bound"]
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set delay [expr {$arrival - $launch}]
    if {$latest eq "" || $delay > $latest} {
      set latest $delay
    }
  }
  if {$latest eq ""} {
    return [list error "no timing path to [get_full_name $data_pin]"]
  }
  return [list ok $latest $source]
}

# TABLE
puts ""
puts "delay     latest arrival at the first stage's D pin from the source register's clock pin, clock latency excluded"
puts "spread    latest minus earliest of the bits' delays"
puts ""
puts [format "%-24s %5s %-9s %-9s %8s %8s  %-6s %s" bus width from to "max ps" "spread" result "latest bit"]
set worst_delay 0.0
set worst_spread 0.0
foreach bus [lsort -dictionary [dict keys $buses]] {
  set fields [dict get $buses $bus]
  set width [dict get $fields width]
  set bits [dict get $fields bits]
  set expected_bits {}
  for {set index 0} {$index < $width} {incr index} {
    lappend expected_bits $index
  }
  if {[lsort -integer [dict keys $bits]] ne $expected_bits} {
    lappend problems "$bus has bits [lsort -integer [dict keys $bits]], 0 to [expr {$width - 1}] expected"
  }
  set delays {}
  set latest_bit ""
  set latest_delay {}
  foreach index [lsort -integer [dict keys $bits]] {
    set answer [bit_delay [dict get $bits $index] $fields]
    if {[lindex $answer 0] ne "ok"} {
      lappend problems "$bus bit $index: [lindex $answer 1]"
      continue
    }
    set delay [lindex $answer 1]
    lappend delays $delay
    if {$latest_delay eq "" || $delay > $latest_delay} {
      set latest_delay $delay
      set latest_bit "\[$index\] from [lindex $answer 2]"
    }
  }
  if {[llength $delays] == 0} {
    puts [format "%-24s %5d %-9s %-9s %8s %8s  %-6s" $bus $width [dict get $fields source_clock] \
      [dict get $fields capture_clock] - - FAIL]
    continue
  }
  set longest [tcl::mathfunc::max {*}$delays]
  set spread [expr {$longest - [tcl::mathfunc::min {*}$delays]}]
  set ok [expr {$longest <= $delay_limit && $spread <= $spread_limit && [llength $delays] == $width}]
  if {$longest > $delay_limit} {
    lappend problems [format "%s: %.1f ps to the first stage, over %.0f ps" $bus $longest $delay_limit]
  }
  if {$spread > $spread_limit} {
    lappend problems [format "%s: %.1f ps between bits, over %.0f ps" $bus $spread $spread_limit]
  }
  set worst_delay [expr {max($worst_delay, $longest)}]
  set worst_spread [expr {max($worst_spread, $spread)}]
  puts [format "%-24s %5d %-9s %-9s %8.1f %8.1f  %-6s %s" $bus $width [dict get $fields source_clock] \
    [dict get $fields capture_clock] $longest $spread [expr {$ok ? "pass" : "FAIL"}] $latest_bit]
}

# VERDICT
puts ""
foreach problem $problems {
  puts "problem: $problem"
}
set summary [format "%d Gray buses at %s, longest %.1f ps (limit %.0f), widest spread %.1f ps (limit %.0f)%s" \
  [dict size $buses] $report_corner $worst_delay $delay_limit $worst_spread $spread_limit \
  [expr {$estimated ? ", estimated" : ""}]]
if {[llength $problems] > 0} {
  puts "FAIL: $summary, [llength $problems] problems"
  exit 1
}
puts "PASS: $summary"
