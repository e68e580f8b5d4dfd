set report_mode shift
source [file join [file dirname [file normalize [info script]]] report_setup.tcl]

# REGISTERS BEHIND THE ENGINES' GATE
# The gate's output net and the tree below it, through buffers and inverters, down to the register clock pins.
set gates [get_cells -filter "ref_name =~ ICG*" *]
if {[llength $gates] != 1} {
  puts "FAIL: [llength $gates] clock gates found, the design has one"
  exit 1
}
set gated {}
set nets [list [[$block findInst [get_full_name $gates]] findITerm GCLK]]
set nets [list [[lindex $nets 0] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gated [get_cells [$inst getName]]
    } else {
      puts "FAIL: [$inst getName] ($master) on the gated tree is neither a buffer nor a scan flop"
      exit 1
    }
  }
}
puts "gated     [llength $gated] registers behind [get_full_name $gates]"
if {[llength $gated] == 0} {
  puts "FAIL: no register found behind the engines' gate"
  exit 1
}

# SHIFT PATHS INTO AND OUT OF THEM
# Every gated register must capture on a timed scan input and launch into the next stage of its chain, in setup
# and hold. A path list lasts only until the next search, so each is read at once.
set scan_inputs [get_pins -of_objects $gated -filter "lib_pin_name == SI"]
set problems {}
foreach delay {min max} {
  set into [find_timing_paths -path_delay $delay -to $scan_inputs -group_path_count 100000 -endpoint_path_count 1]
  set captured [llength $into]
  set worst_into [lindex [lsort -real [lmap path $into {get_property $path slack}]] 0]
  set from [find_timing_paths -path_delay $delay -from $gated -group_path_count 100000 -endpoint_path_count 1]
  set launched [llength [lsort -unique [lmap path $from {get_full_name [get_property $path startpoint]}]]]
  set worst_from [lindex [lsort -real [lmap path $from {get_property $path slack}]] 0]
  set shown [lmap worst [list $worst_into $worst_from] {expr {$worst eq "" ? "none" : [format %.1f $worst]}}]
  puts [format "%-5s into SI %5d of %5d, worst %8s ps; out of %5d of %5d, worst %8s ps" \
    [dict get {min hold max setup} $delay] $captured [llength $scan_inputs] [lindex $shown 0] $launched \
    [llength $gated] [lindex $shown 1]]
  if {$captured != [llength $scan_inputs]} {
    lappend problems "[expr {[llength $scan_inputs] - $captured}] scan inputs of gated registers have no $delay path"
  }
  if {$launched != [llength $gated]} {
    lappend problems "[expr {[llength $gated] - $launched}] gated registers launch no $delay path"
  }
  # A missing path is counted above.
  foreach worst [list $worst_into $worst_from] {
    if {$worst ne "" && $worst < 0} {
      lappend problems "$delay slack '$worst' ps at a gated register"
    }
  }
}

# EXAMPLE
# The worst hold path into an engine register and the worst one out of it, with their clock paths.
report_checks -path_delay min -to $scan_inputs -format full_clock_expanded
report_checks -path_delay min -from $gated -format full_clock_expanded

foreach problem $problems {
  puts "problem: $problem"
}
if {[llength $problems]} {
  puts "FAIL: [llength $problems] problems in shift timing of the gated registers"
  exit 1
}
puts "PASS: [llength $gated] gated registers timed in shift, into and out of each"
