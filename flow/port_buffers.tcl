# PORT BUFFERS AT THEIR PINS
# The global placer pulls each port buffer toward the logic it serves, some of them 100 um and more from their
# pins. The wire between pin and buffer then lies outside every timing arc of the block's timing model, which
# counts it as load alone, and a top sees a port whose figures depend on its own load more than the model says.
# Before the placement's repair, each buffer that the port buffering added (a buffer whose input or output net
# joins only it and one port) goes to the core site nearest its pin; repair and legalization follow.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set far 0
set fenced 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 1} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst getPlacementStatus] ni {PLACED UNPLACED}} {
    continue
  }
  if {[$term getIoType] eq "INPUT" && [$iterm getMTerm] ne [$master findMTerm A]} {
    continue
  }
  if {[$term getIoType] eq "OUTPUT" && [$iterm getMTerm] ne [$master findMTerm Y]} {
    continue
  }
  set pin [$term getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set box [$inst getBBox]
  if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > 50 * [$block getDbUnitsPerMicron]} {
    incr far
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved

  # Hold repair would put its delay cells between pin and buffer, and the legalizer moves a cell of no fence out
  # of the exclusive west column, up to 30 um in release 1.0. The pin's net is therefore left alone, and a buffer
  # that lands inside a fence joins it.
  $net setDoNotTouch 1
  set box [$inst getBBox]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || [$inst getGroup] ne "NULL"} {
      continue
    }
    foreach fence [$region getBoundaries] {
      if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] &&
          [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
        $group addInst $inst
        incr fenced
        break
      }
    }
  }
}
if {$moved == 0} {
  utl::error FLW 952 "No port buffer found to place at its pin."
}
utl::info FLW 951 "Port buffers: $moved placed at their pins, $far of them had stood more than 50 um away,\
  $fenced joined the fence they lie in."
