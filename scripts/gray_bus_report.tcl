source [file join [file dirname [info script]] report_setup.tcl]
source [file join [file dirname [info script]] gray_buses.tcl]

set delay_limit 500.0
set spread_limit 100.0

# GRAY SYNCHRONIZERS
set found [gray_buses]
set buses [dict get $found buses]
set problems [dict get $found problems]
puts "found     [dict size $buses] Gray buses and [llength [dict get $found level_cells]] level synchronizers (not reported)"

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
