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

# With both corners in one session a generated clock takes the slow corner's latency at the fast one too: shift
# hold into the engines' gated registers read 193 ps short of a session with the fast corner alone. The port
# budgets have taken their reference register by now, so the generated clocks go, and their registers are timed
# on the master clock through the same gate.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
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

# RESIZE
# A slew or capacitance miss on the routed wires is fixed in place: its driver takes a faster threshold flavour of
# its own cell (R, then L, then SL). ASAP7's flavours of a cell differ only in their implant layers, so no cell
# moves and no wire changes, and a twin is only tried if its pin and obstruction shapes match. The weakest twin
# that keeps the net 10% inside its limits is taken (the margin of repair_design), else the weakest that meets them.
# A miss that no twin fixes ends the session with exit code 2, and flow/eco.sh leaves it to a repair round.
if {$::env(ECO_PHASE) eq "resize"} {
  set block [ord::get_db_block]
  set slvt_limit 0.35
  set margin 0.10
  set units {slew ps capacitance fF}

  # Limit checks from the timer's report, each as {pin kind limit value slack}
  proc limit_checks {args} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -no_line_splits {*}$args
    set text [sta::redirect_string_end]
    set checks {}
    set kind ""
    foreach line [split $text "\n"] {
      if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
        continue
      }
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
        lappend checks [list $pin $kind $limit $value $slack]
      } elseif {![regexp {^(\s*|Pin\s.*|-+|\[(WARNING|INFO) .*)$} $line]} {
        error "eco: unparsed line in the limit report: $line"
      }
    }
    return $checks
  }

  proc violations {} {
    set checks [limit_checks -violators]
    foreach kind {slew capacitance} count [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]] {
      set listed [llength [lsearch -all -index 1 $checks $kind]]
      if {$listed != $count} {
        error "eco: the timer counts $count $kind misses and reports $listed"
      }
    }
    return $checks
  }

  # Worst check on a net, as {share of the limit left, kind, value}
  proc net_worst {net} {
    set worst {}
    foreach check [limit_checks -net $net] {
      lassign $check pin kind limit value slack
      set left [expr {$slack / $limit}]
      if {$worst eq {} || $left < [lindex $worst 0]} {
        set worst [list $left $kind $value]
      }
    }
    if {$worst eq {}} {
      error "eco: no limit checks on net [get_full_name $net]"
    }
    return $worst
  }

  # Pin and obstruction shapes on routing and cut layers
  proc layout {master} {
    set shapes {}
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [$mterm getName] $box
        }
      }
    }
    foreach box [$master getObstructions] {
      lappend boxes OBS $box
    }
    foreach {owner box} $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} {
        continue
      }
      lappend shapes [list $owner [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [concat [$master getWidth] [$master getHeight] [lsort $shapes]]
  }

  proc swap {inst master} {
    if {![replace_cell $inst [$master getName]]} {
      error "eco: [get_full_name $inst] cannot take [$master getName]"
    }
  }

  proc faster_twins {master} {
    set flavours {R L SL}
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base flavour]} {
      return {}
    }
    set twins {}
    foreach faster [lrange $flavours [expr {[lsearch $flavours $flavour] + 1}] end] {
      set twin [[ord::get_db] findMaster $base$faster]
      if {$twin ne "NULL" && [layout $twin] eq [layout $master]} {
        lappend twins $twin
      }
    }
    return $twins
  }

  # Logic cells, as the cell report counts them
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set slvt_before $slvt

  # A swap must not open a setup or hold miss in this mode.
  set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max])}]
  set hold_floor [expr {min(0.0, [sta::worst_slack_cmd min])}]

  # Passes over the drivers that miss. A driver behind another one's miss may only be fixed once its input is, so
  # a pass that swaps something is followed by another.
  set swaps 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set drivers [dict create]
    set unfixed {}
    foreach check [violations] {
      lassign $check name kind limit value
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "eco: no pin $name"
      }
      set driver [sta::net_driver_pins [$pin net]]
      if {[llength $driver] != 1 || [$driver is_top_level_port]} {
        lappend unfixed [format "%s (%s %.1f %s, limit %.1f) has no single cell driving it" $name $kind $value \
          [dict get $units $kind] $limit]
        continue
      }
      set driver_name [get_full_name $driver]
      set excess [expr {($value - $limit) / $limit}]
      if {![dict exists $drivers $driver_name] || $excess > [lindex [dict get $drivers $driver_name] 0]} {
        dict set drivers $driver_name [list $excess $name $kind $limit $value]
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }

    set swapped 0
    dict for {driver_name worst} $drivers {
      lassign $worst excess name kind limit value
      set driver [sta::find_pin $driver_name]
      set inst [$driver instance]
      set master [[sta::sta_to_db_inst $inst] getMaster]
      set net [$driver net]
      set choice {}
      set refused ""
      foreach twin [faster_twins $master] {
        if {[string match *_SL [$twin getName]] && $slvt + 1 > $slvt_limit * $cells} {
          set refused ", SLVT share at the limit"
          continue
        }
        swap $inst $twin
        lassign [net_worst $net] left
        if {[sta::worst_slack_cmd max] < $setup_floor || [sta::worst_slack_cmd min] < $hold_floor} {
          set refused ", a faster twin opens a timing miss"
          continue
        }
        if {$left >= $margin || ($left >= 0 && $choice eq {})} {
          set choice [list $twin $left]
          if {$left >= $margin} {
            break
          }
        }
      }
      swap $inst $master
      if {$choice eq {}} {
        set twins [lmap twin [faster_twins $master] {$twin getName}]
        lappend unfixed [format "%s (%s %.1f %s, limit %.1f) driven by %s %s, %s%s" $name $kind $value \
          [dict get $units $kind] $limit [get_full_name $inst] [$master getName] [expr {$twins eq {} ? \
          "which has no faster twin of its layout" : "which none of [join $twins {, }] fixes"}] $refused]
        continue
      }
      set twin [lindex $choice 0]
      swap $inst $twin
      if {[string match *_SL [$twin getName]]} {
        incr slvt
      }
      lassign [net_worst $net] left after_kind after_value
      puts $report [format "resize   %-5s %-24s %s -> %s  %s %s %.1f %s before (limit %.1f), worst on its net %s %.1f %s after" \
        $mode [get_full_name $inst] [$master getName] [$twin getName] $name $kind $value [dict get $units $kind] $limit \
        $after_kind $after_value [dict get $units $after_kind]]
      incr swaps
      incr swapped
    }
    if {$swapped == 0} {
      break
    }
  }

  puts $report [format "resize   %-5s %d cells swapped in place; SLVT %d -> %d of %d logic cells (%.1f%%, limit %.0f%%)" \
    $mode $swaps $slvt_before $slvt $cells [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]
  set remaining [llength [violations]]
  if {$remaining > 0} {
    if {[llength $unfixed] == 0} {
      lappend unfixed "$remaining misses remain after the last pass"
    }
    foreach line $unfixed {
      puts $report "resize   $mode no swap: $line"
    }
    close $report
    puts stderr "eco: resize left $remaining misses in $mode, see $::env(ECO_REPORT)"
    exit 2
  }
  check_placement
  close $report
  write_db $::env(ECO_OUTPUT)
  exit
}

if {$::env(ECO_PHASE) eq "measure"} {
  puts $report [slack_summary measured]
  close $report
  set decision [open $::env(ECO_DECISION) w]
  puts $decision [expr {$setup_miss || $hold_miss || $slew_miss || $gray_miss ? "repair" : "clean"}]
  close $decision
  # The kinds of miss tell flow/eco.sh whether a resize can stand in for a repair round.
  set misses [open [file rootname $::env(ECO_DECISION)].misses w]
  set capacitance_miss [expr {[sta::max_capacitance_violation_count] > 0}]
  puts $misses [join [lmap {kind miss} [list setup $setup_miss hold $hold_miss slew $slew_miss \
    capacitance $capacitance_miss gray $gray_miss] {if {!$miss} continue; set kind}]]
  close $misses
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
