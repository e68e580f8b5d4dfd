# ROUTE
# The patch is routed in a session of its own, so that a router stop on a pin without an access point (DRT-1231)
# costs one routing attempt and not the repair (flow/eco.sh starts the next attempt). The nets of the pins that
# stopped an earlier attempt lose their wires too and are routed again from their guides.
if {$::env(ECO_PHASE) eq "route"} {
  read_db $::env(ECO_INPUT)
  set block [ord::get_db_block]
  set report [open $::env(ECO_REPORT) a]
  if {[file exists $::env(ECO_PINS)]} {
    set pins [open $::env(ECO_PINS)]
    foreach pin [split [string trim [read $pins]] "\n"] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: pin $pin from an earlier routing attempt is not in the database"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts $report "route    net [$net getName] routed again: its pin $pin had no access point in an earlier attempt"
    }
    close $pins
  }
  flush $report
  detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement {FILLER*_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
  global_connect
  check_placement
  close $report
  write_db $::env(ECO_OUTPUT)
  exit
}

# LIBRARIES
define_corners slow fast
set libs $::env(PLATFORM_LIBS)
foreach lib [concat [glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_SS_nldm_211120.lib.gz] \
  [glob $libs/asap7sc7p5t_INVBUF_{L,R,SL}VT_SS_nldm_220122.lib.gz] [glob $libs/asap7sc7p5t_SEQ_{L,R,SL}VT_SS_nldm_220123.lib] \
  $libs/fakeregfile_64x64.lib $libs/fakeram_256x64.lib] {
  read_liberty -corner slow $lib
}
foreach lib [concat [glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_FF_nldm_211120.lib.gz] \
  [glob $libs/asap7sc7p5t_INVBUF_{L,R,SL}VT_FF_nldm_220122.lib.gz] [glob $libs/asap7sc7p5t_SEQ_{L,R,SL}VT_FF_nldm_220123.lib] \
  $libs/fakeregfile_64x64.lib $libs/fakeram_256x64.lib] {
  read_liberty -corner fast $lib
}

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
set mode $::env(ECO_MODE)
set spef $::env(ECO_SPEF)

# PARASITICS
# Extraction drops the router's patches from the database, so the measuring session extracts and writes nothing
# back, and the repairing session reads the database fresh with that SPEF.
if {$::env(ECO_PHASE) eq "measure" && $::env(ECO_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# The timer's own unit is the second.
proc slack_summary {label} {
  set line [format "%-8s %-5s setup %8.1f ps  tns %9.1f ps  hold %8.1f ps  tns %9.1f ps  slew misses %d" $label \
    $::mode [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}] \
    [sta::max_slew_violation_count]]
  puts $line
  return $line
}

set report [open $::env(ECO_REPORT) a]

# GRAY BUSES
# The specification allows 100 ps between the delays of a Gray bus's bits to the first synchronizer stage, a
# spread that no timing repair sees (route 4 came out at 100.1 ps). In func, a bus wider than 85 ps at SS has its
# late bits held by set_max_delay from their source registers' clock pins to its earliest bit plus 85 ps, which
# is tighter than the SDC's bound on those paths, and setup repair then speeds them up. The pin-to-pin bound
# outranks the SDC's clock-to-pin one. The measuring session writes the bounds, the repairing session reads them.
set gray_target 85.0
set gray_bounds [file rootname $spef].gray.sdc

source [file join [file dirname $::env(FLOW_SCRIPTS)] scripts gray_buses.tcl]

proc gray_bus_spreads {report label} {
  set bounds {}
  set found [gray_buses]
  if {[llength [dict get $found problems]] > 0} {
    error "eco: [join [dict get $found problems] {; }]"
  }
  dict for {bus fields} [dict get $found buses] {
    set delays [dict create]
    foreach stage [dict values [dict get $fields bits]] {
      set pin [get_pins "$stage/D"]
      set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
      if {$path eq ""} {
        error "eco: no timing path to $stage/D"
      }
      set source "[[sta::sta_to_db_inst [[get_property $path startpoint] instance]] getName]/CLK"
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      set delay [expr {$arrival - [get_property [get_pins $source] arrival_max_rise]}]
      dict set delays $stage [list $delay $source]
    }
    set values [lmap {stage entry} $delays {lindex $entry 0}]
    set earliest [tcl::mathfunc::min {*}$values]
    set spread [expr {[tcl::mathfunc::max {*}$values] - $earliest}]
    set late 0
    if {$spread > $::gray_target} {
      dict for {stage entry} $delays {
        lassign $entry delay source
        if {$delay > $earliest + $::gray_target} {
          lappend bounds [format "set_max_delay %.1f -ignore_clock_latency -from \[get_pins {%s}\] -to \[get_pins {%s/D}\]" \
            [expr {$earliest + $::gray_target}] $source $stage]
          incr late
        }
      }
    }
    puts $report [format "%-8s %-32s %2d bits  spread %6.1f ps at SS%s" $label $bus [dict size $delays] $spread \
      [expr {$late ? ", $late late bits held to [format %.1f [expr {$earliest + $::gray_target}]] ps" : ""}]]
  }
  return $bounds
}

set gray_miss 0
if {$mode eq "func" && $::env(ECO_PHASE) eq "measure"} {
  set bounds [gray_bus_spreads $report gray]
  set gray_miss [expr {[llength $bounds] > 0}]
  set file [open $gray_bounds w]
  puts -nonewline $file [join [concat $bounds {{}}] "\n"]
  close $file
}
if {$mode eq "func" && $::env(ECO_PHASE) eq "repair"} {
  source $gray_bounds
}

set setup_miss [expr {[sta::worst_slack_cmd max] < 0}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 0}]
set slew_miss [expr {[sta::max_slew_violation_count] > 0}]

if {$::env(ECO_PHASE) eq "measure"} {
  puts $report [slack_summary measured]
  close $report
  set decision [open $::env(ECO_DECISION) w]
  puts $decision [expr {$setup_miss || $hold_miss || $slew_miss || $gray_miss ? "repair" : "clean"}]
  close $decision
  report_checks -path_delay min -group_path_count 20 -format end > [file rootname $spef]_${mode}_hold_ends.txt
  report_check_types -max_slew -violators > [file rootname $spef]_${mode}_slew.txt
  exit
}

# REPAIR
# Fillers come out so that new buffers find room. Cells that were there before are locked around legalization, so
# only new and resized cells move, and the nets whose pins changed are routed again.
remove_fillers
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
if {$slew_miss} {
  repair_design -slew_margin 10 -verbose
}
if {$hold_miss} {
  repair_timing -hold -hold_margin 5 -verbose
}
if {$setup_miss} {
  repair_timing -setup -skip_last_gasp -verbose
}
if {$mode eq "func"} {
  gray_bus_spreads $report repaired
}

set locked {}
set grouped [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getGroup] ne "NULL"} {
    dict set grouped [$inst getName] 1
  }
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Fence adoption is for the new cells. A locked cell that it takes into a fence by vote stays where it is, outside
# that fence, and fails the region check after routing (route 4), so such a cell leaves the fence again.
source $::env(FLOW_SCRIPTS)/fence_adopt.tcl
adopt_into_fences
set released 0
foreach inst $locked {
  set group [$inst getGroup]
  if {$group ne "NULL" && ![dict exists $grouped [$inst getName]]} {
    $group removeInst $inst
    incr released
  }
}
::detailed_placement_stock
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Beside the changes, clock trees and wide nets keep their wires.
proc add_signal_nets {nets_name inst {neighbour 0}} {
  upvar $nets_name nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$neighbour && ([$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16)} {
      continue
    }
    dict set nets [$net getName] $net
  }
}

set changed_nets [dict create]
set changed_boxes {}
set changed_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed_cells
  add_signal_nets changed_nets $inst
  lappend changed_boxes [$inst getBBox]
}

# A new or moved cell can take the only access point of a neighbour's pin, and the router then stops with
# DRT-1231 on a net that was not touched (route 3). The nets of every cell within 2 um are routed again too;
# a pin that still stops the router has its net routed again in the next attempt (ROUTE above).
set neighbour_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  foreach changed $changed_boxes {
    if {[$box xMax] >= [$changed xMin] - 2000 && [$box xMin] <= [$changed xMax] + 2000 &&
        [$box yMax] >= [$changed yMin] - 2000 && [$box yMin] <= [$changed yMax] + 2000} {
      set count [dict size $changed_nets]
      add_signal_nets changed_nets $inst 1
      incr neighbour_nets [expr {[dict size $changed_nets] - $count}]
      break
    }
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report [format "repair   %-5s %d cells new, resized or moved; %d nets routed again, %d of them beside the changes; %d kept out of fences" \
  $mode $changed_cells [dict size $changed_nets] $neighbour_nets $released]
flush $report

global_route -end_incremental
close $report
write_db $::env(ECO_OUTPUT)
