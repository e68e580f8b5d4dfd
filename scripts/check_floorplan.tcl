read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set passed 0
set failed 0
proc judge {ok what} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass: $what"
  } else {
    incr failed
    puts "FAIL: $what"
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# FLOW SETTINGS
# The flow's settings, then those of the selected outline, which give the targets below.
set settings [dict create]
foreach file [list $::env(CHECK_CONFIG) $::env(CHECK_OUTLINE)] {
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $stream
}
proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    puts "FAIL: no $key in $::env(CHECK_CONFIG) or $::env(CHECK_OUTLINE)"
    exit 1
  }
  return [dict get $settings $key]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION AT FLOORPLAN
# Cells and macros over the core, taps and fill aside, on the database written at floorplan.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used / (double([$floorplan_core dx]) * [$floorplan_core dy])}]
lassign [setting FLOORPLAN_UTILIZATION] low high
judge [expr {$utilization > $low && $utilization < $high}] [format "utilization at floorplan %.1f%% (%s to %s)" $utilization $low $high]

set aspect [expr {double([$die dx]) / [$die dy]}]
judge [expr {$aspect > 1.9 && $aspect < 2.1}] [format "outline %.1f x %.1f um, aspect %.2f (2:1, long edges north and south)" \
  [um [$die dx]] [um [$die dy]] $aspect]

# MACROS
set lane_pairs [dict create]
set rings {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_lane\[(\d)\]\.u_ram/u_(low|high)} $name -> lane half]} {
    dict set lane_pairs $lane $half $inst
  } elseif {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend rings $inst
  }
}
judge [expr {[dict size $lane_pairs] == 5 && [llength $rings] == 2}] \
  "five lane RAM pairs and two ring RAMs found ([dict size $lane_pairs] pairs, [llength $rings] rings)"

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name placed and fixed ([$inst getPlacementStatus])"
  judge [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "$name inside the core"
  set halo [$inst getHalo]
  judge [expr {$halo ne "NULL" && [$halo xMin] >= 1000 && [$halo yMin] >= 1000 && [$halo xMax] >= 1000 && [$halo yMax] >= 1000}] \
    "$name has a halo of at least 1 um"
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    set overlap [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
      [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
    judge [expr {!$overlap}] "$name does not overlap [$other getName]"
  }
}

# KEEP-OUTS
# No row may enter a macro's halo.
set row_hits 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      continue
    }
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr row_hits
    }
  }
}
judge [expr {$row_hits == 0}] "no row inside a macro halo ($row_hits found)"

# ORIENTATION
dict for {lane pair} $lane_pairs {
  judge [expr {[[dict get $pair low] getOrient] eq "R180" && [[dict get $pair high] getOrient] eq "MX"}] \
    "lane $lane pair faces its channel (low [[dict get $pair low] getOrient], high [[dict get $pair high] getOrient]; R180 and MX)"
}
set ring_orient [setting RING_ORIENT]
foreach inst $rings {
  judge [expr {[$inst getOrient] eq $ring_orient}] "[$inst getName] pins face the health logic ([$inst getOrient]; $ring_orient)"
}

# RING COLUMN
# In the east column the rings stand east of every lane pair; in the centre band, above them.
set lane_east 0
set lane_top 0
dict for {lane pair} $lane_pairs {
  foreach inst [dict values $pair] {
    set lane_east [expr {max($lane_east, [[$inst getBBox] xMax])}]
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
  }
}
set ring_column [setting RING_COLUMN]
foreach inst $rings {
  set box [$inst getBBox]
  if {$ring_column eq "east"} {
    set ok [expr {[$box xMin] > $lane_east}]
  } else {
    set ok [expr {[$box yMin] > $lane_top}]
  }
  judge $ok [format "%s in the %s column at (%.1f, %.1f) um" [$inst getName] $ring_column [um [$box xMin]] [um [$box yMin]]]
}

# PIN SIDES
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set sides {
  {^rx_} south
  {^pass_out} south
  {^fec_} north
  {^fov_} north
  {^pass_in} north
  {^core_clk$} north
  {^apb_} west
  {^telem_} west
  {^irq$} west
  {^scan_} west
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  foreach {pattern side} $sides {
    if {[regexp $pattern $name] && [pin_side $bterm] ne $side} {
      lappend misplaced "$name on [pin_side $bterm], not $side"
    }
  }
}
judge [expr {[llength $unplaced] == 0}] "every signal pin placed ([llength $unplaced] unplaced)"
judge [expr {[llength $misplaced] == 0}] "pins on their edges [lrange $misplaced 0 4]"

# LANE TILES
# Each pair sits over its own lane's rx pins, and the pairs run in lane order west to east.
set previous -1
dict for {lane pair} [lsort -stride 2 -index 0 -integer $lane_pairs] {
  set pins_x {}
  foreach bterm [$block getBTerms] {
    if {[string match "rx_data_$lane\\\[*" [$bterm getName]]} {
      lappend pins_x [[[lindex [$bterm getBPins] 0] getBBox] xCenter]
    }
  }
  set pins_x0 [tcl::mathfunc::min {*}$pins_x]
  set pins_x1 [tcl::mathfunc::max {*}$pins_x]
  set pair_x0 [[[dict get $pair low] getBBox] xMin]
  set pair_x1 [[[dict get $pair high] getBBox] xMax]
  set centre [expr {($pair_x0 + $pair_x1) / 2}]
  judge [expr {$centre > $pins_x0 && $centre < $pins_x1 && $centre > $previous}] \
    [format "lane %d pair at %.1f um, over its pins %.1f to %.1f um, east of the lane before" $lane [um $centre] [um $pins_x0] [um $pins_x1]]
  set previous $centre
}

# SCAN
set plain {}
set scan_flops 0
# The enable reaches the flops through the buffer tree that repair builds, so every net behind its buffers counts.
set enable_nets [list [[$block findBTerm scan_en] getNet]]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
  foreach iterm [[lindex $enable_nets $index] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
      lappend enable_nets [[$load findITerm Y] getNet]
    }
  }
}
set loose_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] ni $enable_nets} {
      incr loose_enable
    }
  }
}
judge [expr {[llength $plain] == 0}] "no plain DFFHQN flops left ([llength $plain]: [lrange $plain 0 2])"
judge [expr {$scan_flops > 0 && $loose_enable == 0}] "$scan_flops scan flops, every SE on scan_en or its buffers ($loose_enable not)"

set missing {}
foreach port {scan_clk scan_mode scan_en} {
  if {[$block findBTerm $port] eq "NULL"} { lappend missing $port }
}
for {set bit 0} {$bit < 16} {incr bit} {
  foreach bus {scan_in scan_out} {
    if {[$block findBTerm "$bus\[$bit\]"] eq "NULL"} { lappend missing "$bus\[$bit\]" }
  }
}
judge [expr {[llength $missing] == 0}] "scan ports present ([llength $missing] missing)"

# OUTLINE
# Die and core of the selected outline, in the database.
set outline_die [setting DIE_AREA]
set outline_core [setting CORE_AREA]
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc same_box {a b} {
  if {[llength $a] != 4 || [llength $b] != 4} {
    return 0
  }
  foreach x $a y $b {
    if {![string is double -strict $x] || ![string is double -strict $y] || abs($x - $y) > 0.0005} {
      return 0
    }
  }
  return 1
}
judge [same_box [box_um $die] $outline_die] "die [box_um $die] ($::env(CHECK_OUTLINE): $outline_die)"
judge [same_box [box_um $core] $outline_core] "core [box_um $core] ($::env(CHECK_OUTLINE): $outline_core)"
judge [expr {![dict exists $settings CORE_UTILIZATION]}] "core not sized by CORE_UTILIZATION"

set layer_number {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}
set top [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
set bottom [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : "unset"}]
judge [expr {$top eq "M7" && [dict exists $layer_number $bottom] && [dict get $layer_number $bottom] >= 1}] \
  "signal routing $bottom to $top (within M1 to M7)"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
