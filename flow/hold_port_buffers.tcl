# HOLDING PORT BUFFERS AT THEIR PINS
# hold_port_buffers packs the given port buffers onto the free legal sites nearest their pins and holds them
# there (FIRM), so that no later legalization moves them. Each entry is {instance pin_x pin_y pin_net}, in
# database units. port_buffers.tcl calls it for the buffers of the placement's port buffering, scan_stitch.tcl
# for the scan ports' buffers.
#
# The pin's net is left alone from then on, so hold repair puts no delay cell between pin and buffer. The buffer
# itself is not: repair must be free to resize it and to put buffers and delay cells in front of an output's
# buffer (with the buffer don't-touch as well, repair stopped with RSZ-3009 in compact 2's tree stage and with
# RSZ-3006 in release 1.0's placement). A resized buffer may no longer fit its slot, so the placement packs all
# port buffers again after its repair (place_repair.tcl); hold_port_buffers releases the given buffers first.
# From the tree on a resized port buffer could overlap a neighbour and fail the legality check; compact 1, compact
# 3 and route 7 resized no port buffer after placement.
#
# The legalizer is not left to do it: over the east column the pass-through pins stand 0.064 um apart along the
# edge, 156 buffers to 10 um, which need five rows of their own, and at 70% fence fill the legalizer gave them no
# priority; compact 1's placement had 823 of them beyond 6 um.

# Returns the fence group that holds the box, "" for none, or "cross" for a box across a fence edge.
proc port_buffer_fence {fences x0 y0 x1 y1} {
  foreach fence $fences {
    lassign $fence group fx0 fy0 fx1 fy1
    if {$x1 <= $fx0 || $x0 >= $fx1 || $y1 <= $fy0 || $y0 >= $fy1} {
      continue
    }
    if {$x0 >= $fx0 && $x1 <= $fx1 && $y0 >= $fy0 && $y1 <= $fy1} {
      return $group
    }
    return cross
  }
  return ""
}

# Manhattan distance from a point to a box, as the hand-off's port buffer check measures it.
proc port_buffer_distance {px py x0 y0 x1 y1} {
  return [expr {max(0, $x0 - $px, $px - $x1) + max(0, $y0 - $py, $py - $y1)}]
}

proc hold_port_buffers {entries} {
  set block [ord::get_db_block]
  set packed [dict create]
  foreach entry $entries {
    [lindex $entry 0] setPlacementStatus PLACED
    dict set packed [lindex $entry 0] 1
  }
  set dbu [$block getDbUnitsPerMicron]

  # THE SITES
  # Rows grouped by height; each keeps its origin, site width, site count and orientation. The sites under a cell
  # that is already fixed are taken (macros are cut out of the rows; tap cells and held buffers are not).
  set levels {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend levels $y [list $row $x [[$row getSite] getWidth] [$row getSiteCount] [$row getOrient] \
      [[$row getSite] getHeight]]
  }
  array set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED UNPLACED NONE} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    # A single-height cell stands on one height; anything else is checked against every height.
    set near [expr {[dict exists $levels [$box yMin]] ? [list [$box yMin] [dict get $levels [$box yMin]]] : $levels}]
    dict for {y segments} $near {
      foreach segment $segments {
        lassign $segment row x0 width count orient height
        if {[$box yMin] >= $y + $height || [$box yMax] <= $y} {
          continue
        }
        set first [expr {max(0, ([$box xMin] - $x0) / $width)}]
        set last [expr {min($count, ([$box xMax] - $x0 + $width - 1) / $width)}]
        for {set s $first} {$s < $last} {incr s} {
          set taken($row,$s) 1
        }
      }
    }
  }

  # THE FENCES
  # A buffer lies wholly inside one fence, which it then joins, or outside all of them. A fence takes buffers up
  # to 85% of its area, as it takes the repair's cells (fence_adopt.tcl). The clock mux fences hold only their mux.
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set used 0.0
    # The buffers being packed count where they land, not where they were.
    foreach member [$group getInsts] {
      if {[dict exists $packed $member]} {
        continue
      }
      set m [$member getMaster]
      set used [expr {$used + double([$m getWidth]) * [$m getHeight]}]
    }
    foreach box [$region getBoundaries] {
      set clock_mux [expr {[$box getDX] < 10 * $dbu && [$box getDY] < 10 * $dbu}]
      set room($group) [expr {$clock_mux ? -1.0 : 0.85 * [$box getDX] * [$box getDY] - $used}]
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # PACKING
  # Buffers go in order along each edge, and each takes the free legal slot whose outline is nearest its pin
  # centre, searching the heights nearest the pin first and each row outward from the pin.
  set heights [lsort -integer [dict keys $levels]]
  set held 0
  set fenced 0
  set worst 0
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $entries]] {
    lassign $entry inst px py net
    set master [$inst getMaster]
    set cell_width [$master getWidth]
    set best ""
    set best_distance [expr {1 << 60}]
    foreach pair [lsort -integer -index 0 [lmap y $heights {list [expr {abs($y - $py)}] $y}]] {
      lassign $pair gap y
      if {$gap > $best_distance + [$master getHeight]} {
        break
      }
      foreach segment [dict get $levels $y] {
        lassign $segment row x0 width count orient height
        set dy [expr {max(0, $y - $py, $py - ($y + $height))}]
        if {$dy >= $best_distance || [$master getHeight] != $height} {
          continue
        }
        set sites [expr {($cell_width + $width - 1) / $width}]
        set target [expr {min(max(($px - $cell_width / 2 - $x0) / $width, 0), $count - $sites)}]
        for {set k 0} {$k <= $count} {incr k} {
          # Beyond here the lateral distance alone cannot win.
          if {$dy + max(0, ($k - 1) * $width - $cell_width) >= $best_distance} {
            break
          }
          foreach s [lsort -unique [list [expr {$target + $k}] [expr {$target - $k}]]] {
            if {$s < 0 || $s + $sites > $count} {
              continue
            }
            set bx0 [expr {$x0 + $s * $width}]
            set bx1 [expr {$bx0 + $cell_width}]
            set distance [port_buffer_distance $px $py $bx0 $y $bx1 [expr {$y + $height}]]
            if {$distance >= $best_distance} {
              continue
            }
            set free 1
            for {set j $s} {$j < $s + $sites} {incr j} {
              if {[info exists taken($row,$j)]} {
                set free 0
                break
              }
            }
            if {!$free} {
              continue
            }
            set group [port_buffer_fence $fences $bx0 $y $bx1 [expr {$y + $height}]]
            if {$group eq "cross" || ($group ne "" && $room($group) < double($cell_width) * $height)} {
              continue
            }
            set best [list $row $s $sites $bx0 $y $orient $group]
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 953 "No free site for port buffer [$inst getName]."
    }
    lassign $best row s sites bx0 by orient group
    for {set j $s} {$j < $s + $sites} {incr j} {
      set taken($row,$j) 1
    }
    $inst setOrient $orient
    $inst setLocation $bx0 $by
    $inst setPlacementStatus FIRM
    incr held
    set worst [expr {max($worst, $best_distance)}]
    if {$group ne ""} {
      set room($group) [expr {$room($group) - double($cell_width) * [$master getHeight]}]
    }
    if {[$inst getGroup] ne "NULL" && [$inst getGroup] ne $group} {
      [$inst getGroup] removeInst $inst
    }
    if {$group ne "" && [$inst getGroup] ne $group} {
      $group addInst $inst
      incr fenced
    }

    $net setDoNotTouch 1
  }
  utl::info FLW 951 "Port buffers: $held held at their pins, worst [format %.3f [expr {double($worst) / $dbu}]] um\
    from the pin, $fenced joined the fence they lie in."
}

# The buffers that the port buffering added: a buffer whose input (for an input port) or output (for an output
# port) net joins only it and one port, as entries for hold_port_buffers.
proc port_buffer_entries {} {
  set entries {}
  foreach term [[ord::get_db_block] getBTerms] {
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
    if {![string match BUF* [$master getName]] || [$inst getPlacementStatus] ni {PLACED UNPLACED FIRM}} {
      continue
    }
    if {[$term getIoType] eq "INPUT" && [$iterm getMTerm] ne [$master findMTerm A]} {
      continue
    }
    if {[$term getIoType] eq "OUTPUT" && [$iterm getMTerm] ne [$master findMTerm Y]} {
      continue
    }
    set pin [$term getBBox]
    lappend entries [list $inst [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $net]
  }
  if {[llength $entries] == 0} {
    utl::error FLW 952 "No port buffer found to place at its pin."
  }
  return $entries
}
