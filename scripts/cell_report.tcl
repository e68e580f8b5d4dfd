set project_root [file dirname [file dirname [file normalize [info script]]]]
set report_odb [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : \
  "$project_root/build/flow/results/asap7/spree_lhm/base/6_final.odb"}]
if {![file exists $report_odb]} {
  puts "FAIL: no database at $report_odb"
  exit 1
}
read_db $report_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slvt_limit 35.0
set problems {}

# STAGE
set clock_tree_built 0
set routed 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set clock_tree_built 1
    break
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set stage [expr {$routed ? "routed" : ($clock_tree_built ? "clock tree built, not routed" : "placed, no clock tree")}]
puts "database  $report_odb ($stage)"

# THRESHOLD VOLTAGE
# Physical-only cells (taps, fill, decaps) and tie cells carry no switching logic, so they stay out of the share.
set kinds {TAPCELL* tap FILLER* fill DECAP* decap TIEHI* tie TIELO* tie}
set excluded [dict create tap 0 fill 0 decap 0 tie 0]
set count [dict create L 0 R 0 SL 0]
set area [dict create L 0.0 R 0.0 SL 0.0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set kind ""
  foreach {pattern label} $kinds {
    if {[string match $pattern $name]} {
      set kind $label
      break
    }
  }
  if {$kind ne ""} {
    dict incr excluded $kind
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr count $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
if {[llength $unknown] > 0} {
  lappend problems "[llength $unknown] cells of no known threshold flavour ([lrange [lsort -unique $unknown] 0 4])"
}

set cells [tcl::mathop::+ {*}[dict values $count]]
set cell_area [tcl::mathop::+ {*}[dict values $area]]
if {$cells == 0} {
  lappend problems "no logic cells found"
  set cells 1
  set cell_area 1.0
}
puts ""
puts "excluded  [dict get $excluded tap] tap, [dict get $excluded fill] fill, [dict get $excluded decap] decap and\
  [dict get $excluded tie] tie cells, and the macros"
puts [format "%-6s %8s %7s %10s %7s" flavour cells share "area um2" share]
foreach flavour {L R SL} {
  puts [format "%-6s %8d %6.1f%% %10.1f %6.1f%%" [dict get {L LVT R RVT SL SLVT} $flavour] [dict get $count $flavour] \
    [expr {100.0 * [dict get $count $flavour] / $cells}] [dict get $area $flavour] \
    [expr {100.0 * [dict get $area $flavour] / $cell_area}]]
}
set slvt_share [expr {100.0 * [dict get $count SL] / $cells}]
if {$slvt_share > $slvt_limit} {
  lappend problems [format "SLVT share %.1f%% of logic cells, over %.0f%%" $slvt_share $slvt_limit]
}

# UTILIZATION
# The floorplan check judges the core at floorplan and the flow checks list the fences' fill after placement, so
# the figures here come only from later databases, with the tree, repair and hold buffers in. Fill and decaps are
# left out. Taps count in the fences, as in the floorplan note, but not in the core figure, as at floorplan.
# A cell in a fence that is not one of its members is counted apart (tree buffers belong to no fence).
puts ""
if {!$clock_tree_built && !$routed} {
  puts "utilization not reported on a placed database (see the floorplan check and the flow checks)"
} else {
  proc box_area {box} {
    global dbu
    return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
  }

  set core [$block getCoreArea]
  set used_core 0.0
  set regions [$block getRegions]
  set region_used [dict create]
  set region_cells [dict create]
  set region_strays [dict create]
  foreach region $regions {
    dict set region_used [$region getName] 0.0
    dict set region_cells [$region getName] 0
    dict set region_strays [$region getName] 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {![string match TAPCELL* $name]} {
      set used_core [expr {$used_core + $inst_area}]
    }
    if {[$master isBlock]} {
      continue
    }
    set inst_box [$inst getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    foreach region $regions {
      set box [lindex [$region getBoundaries] 0]
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      set region_name [$region getName]
      dict set region_used $region_name [expr {[dict get $region_used $region_name] + $inst_area}]
      dict incr region_cells $region_name
      set group [$inst getGroup]
      if {![string match TAPCELL* $name] && ($group eq "NULL" || [$group getRegion] ne $region)} {
        dict incr region_strays $region_name
      }
      break
    }
  }
  puts [format "%-12s %10s %8s %7s %s" area "size um2" cells filled "non-members"]
  puts [format "%-12s %10.0f %8s %6.1f%% %s" core [box_area $core] - [expr {100.0 * $used_core / [box_area $core]}] \
    "(cells and macros, taps aside)"]
  foreach region $regions {
    set region_name [$region getName]
    set region_area [box_area [lindex [$region getBoundaries] 0]]
    set filled [expr {100.0 * [dict get $region_used $region_name] / $region_area}]
    puts [format "%-12s %10.1f %8d %6.1f%% %d" $region_name $region_area [dict get $region_cells $region_name] $filled \
      [dict get $region_strays $region_name]]
    if {$filled > 100.0} {
      lappend problems [format "fence %s holds %.1f%% of its area" $region_name $filled]
    }
  }
  if {[llength $regions] == 0} {
    lappend problems "no fence regions in the database"
  }
}

# VERDICT
puts ""
foreach problem $problems {
  puts "problem: $problem"
}
set summary [format "SLVT %.1f%% of %d logic cells (limit %.0f%%)" $slvt_share $cells $slvt_limit]
if {[llength $problems] > 0} {
  puts "FAIL: $summary, [llength $problems] problems"
  exit 1
}
puts "PASS: $summary"
