set abstract $::env(ABSTRACT_LEF)
set problems {}

# The routed database gives the outline and the pin list. The abstract is read back as a library of its own.
read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
proc um {dbu} {
  format %.3f [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}
set die [$block getDieArea]
if {![file exists $abstract]} {
  puts "FAIL: no abstract at $abstract"
  exit 1
}
read_lef $abstract
set master [[ord::get_db] findMaster spree_lhm]
if {$master eq "NULL"} {
  puts "FAIL: $abstract holds no macro spree_lhm"
  exit 1
}

# OUTLINE
set width [$master getWidth]
set height [$master getHeight]
if {$width != [$die dx] || $height != [$die dy]} {
  lappend problems "the abstract is [um $width] x [um $height] um, the die [um [$die dx]] x [um [$die dy]] um"
}
puts "outline   [um $width] x [um $height] um"

# PINS
# North and south pins on M5 and M7, west pins on M4 and M6, and none on the east edge. The supply pins are
# the M8 and M9 straps.
set allowed {north {M5 M7} south {M5 M7} west {M4 M6} east {}}
proc side {box width height} {
  set sides {}
  if {[$box yMax] == $height} { lappend sides north }
  if {[$box yMin] == 0} { lappend sides south }
  if {[$box xMin] == 0} { lappend sides west }
  if {[$box xMax] == $width} { lappend sides east }
  if {[llength $sides] != 1} {
    return [expr {[llength $sides] ? "corner" : "inside"}]
  }
  return $sides
}

set counts {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
  if {![llength $boxes]} {
    lappend problems "$name has no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    if {$layers ne {M8 M9}} {
      lappend problems "supply pin $name is on $layers, not M8 and M9"
    }
    puts "supply    $name: [llength $boxes] straps on $layers"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set edge [side $box $width $height]
    if {![dict exists $allowed $edge] || $layer ni [dict get $allowed $edge]} {
      lappend problems "$name on $layer at the [expr {[dict exists $allowed $edge] ? "$edge edge" : $edge}]"
    }
    dict incr counts "$edge $layer"
  }
}
dict for {key count} $counts {
  puts "pins      $key: $count"
}

set design_pins [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set abstract_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
foreach name $design_pins {
  if {$name ni $abstract_pins} {
    lappend problems "$name is a pin of the block but not of the abstract"
  }
}
foreach name $abstract_pins {
  if {$name ni $design_pins} {
    lappend problems "$name is a pin of the abstract but not of the block"
  }
}
puts "pins      [llength $abstract_pins] in the abstract, [llength $design_pins] in the block"

# OBSTRUCTIONS
# Each obstruction must cover at least the core, where every cell and most wiring lie.
set core [$block getCoreArea]
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getType] ne "ROUTING"} {
    continue
  }
  if {[$box xMin] > [$core xMin] || [$box yMin] > [$core yMin] || [$box xMax] < [$core xMax] || [$box yMax] < [$core yMax]} {
    lappend problems "the obstruction on $layer covers only [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
  lappend blocked $layer
}
set blocked [lsort -unique $blocked]
if {$blocked ne {M1 M2 M3 M4 M5 M6 M7}} {
  lappend problems "obstructions on $blocked, not on M1 to M7"
}
puts "blocked   $blocked"

foreach problem $problems {
  puts "problem: $problem"
}
if {[llength $problems]} {
  puts "FAIL: [file tail $abstract]: [llength $problems] of its pins, outline or obstructions wrong"
  exit 1
}
puts "PASS: [file tail $abstract]: outline, [llength $abstract_pins] pins on their edges and layers, M1 to M7 blocked, supply on M8 and M9"
