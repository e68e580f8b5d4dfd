source [file join [file dirname [info script]] report_setup.tcl]

set insertion_limit 350.0
set skew_limit 80.0
# Read ports of the ten lane RAMs and both ring RAMs on the core tree, each lane's write ports on its own.
set tree_clocks {core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 rx_clk_4 apb_clk}
set expected_macro_pins {core_clk 12 rx_clk_0 2 rx_clk_1 2 rx_clk_2 2 rx_clk_3 2 rx_clk_4 2 apb_clk 0}

set problems {}
if {!$clock_tree_built} {
  puts "FAIL: no clock tree in $report_odb"
  exit 1
}

# SINKS
# Registers come from the timer, clock gates aside, since they are nodes of the tree. The SRAMs are no registers
# to the timer, so their Liberty clock pins are added by hand.
set sinks [dict create]
foreach clock_name $tree_clocks {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] != 1} {
    lappend problems "no clock $clock_name in the constraints"
    continue
  }
  foreach {option mark} {-rise_clock ^ -fall_clock v} {
    foreach pin [all_registers -clock_pins $option $clock] {
      if {[string match ICG* [get_property [$pin instance] ref_name]]} {
        continue
      }
      dict set sinks $clock_name [get_full_name $pin] [list $pin register $mark]
    }
  }
}

set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  foreach lib_pin [get_lib_pins -of_objects [get_lib_cells -of_objects $cell]] {
    if {![get_property $lib_pin is_clock]} {
      continue
    }
    incr macro_pins
    set pin [get_pins -quiet [$inst getName]/[get_name $lib_pin]]
    if {[llength $pin] != 1} {
      lappend problems "no pin [get_full_name $cell]/[get_name $lib_pin]"
      continue
    }
    set clocks {}
    set own {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
      if {[get_name $clock] in $tree_clocks} {
        lappend own [get_name $clock]
      }
    }
    if {[llength $own] != 1} {
      lappend problems "[get_full_name $pin] is reached by [llength $own] functional clocks ($clocks)"
      continue
    }
    dict set sinks [lindex $own 0] [get_full_name $pin] [list $pin macro ^]
  }
}
if {$macro_pins == 0} {
  lappend problems "no SRAM clock pins found"
}

# TABLE
puts ""
puts [format "%-9s %9s %6s %9s %7s  %-6s %s" tree registers macros insertion skew result "latest and earliest sink"]
foreach clock_name $tree_clocks {
  if {![dict exists $sinks $clock_name]} {
    lappend problems "$clock_name reaches no sink"
    continue
  }
  set registers 0
  set macros 0
  set latest {}
  set earliest {}
  dict for {name sink} [dict get $sinks $clock_name] {
    lassign $sink pin kind mark
    incr [expr {$kind eq "register" ? "registers" : "macros"}]
    set arrival [clock_arrival $pin $clock_name $mark]
    if {$arrival eq ""} {
      lappend problems "$name has no propagated arrival of $clock_name"
      continue
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
  }
  if {$latest eq ""} {
    lappend problems "$clock_name has no sink with a propagated arrival"
    continue
  }
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set ok [expr {$insertion <= $insertion_limit && $skew <= $skew_limit}]
  if {$insertion > $insertion_limit} {
    lappend problems [format "%s: insertion delay %.1f ps, over %.0f ps" $clock_name $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend problems [format "%s: skew %.1f ps, over %.0f ps" $clock_name $skew $skew_limit]
  }
  if {$macros != [dict get $expected_macro_pins $clock_name]} {
    lappend problems "$clock_name reaches $macros SRAM clock pins, [dict get $expected_macro_pins $clock_name] expected"
  }
  puts [format "%-9s %9d %6d %9.1f %7.1f  %-6s %s" $clock_name $registers $macros $insertion $skew \
    [expr {$ok ? "pass" : "FAIL"}] [lindex $latest 1]]
  puts [format "%-9s %9s %6s %9.1f %7s  %-6s %s" "" "" "" [lindex $earliest 0] "" "" [lindex $earliest 1]]
}

# VERDICT
puts ""
foreach problem $problems {
  puts "problem: $problem"
}
set summary [format "%d clock trees at %s with %d SRAM clock pins, limits %.0f ps insertion and %.0f ps skew%s" \
  [llength $tree_clocks] $report_corner $macro_pins $insertion_limit $skew_limit [expr {$estimated ? ", estimated" : ""}]]
if {[llength $problems] > 0} {
  puts "FAIL: $summary, [llength $problems] problems"
  exit 1
}
puts "PASS: $summary"
