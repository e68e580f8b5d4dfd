# FENCE MEMBERS FOR NEW CELLS
# Clock, repair and scan-out buffers belong to no fence, and the legalizer keeps such cells out of every fence,
# so inside a dense tile they find no site. Before each legalization, a new cell that lies inside a fence joins it.
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc adopt_into_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set used 0.0
    foreach member [$group getInsts] {
      set used [expr {$used + [cell_area $member]}]
    }
    foreach box [$region getBoundaries] {
      # The clock mux fences hold only the mux and have no room for a buffer.
      if {[$box getDX] < 10000 || [$box getDY] < 10000} {
        continue
      }
      set room($group) [expr {0.85 * [$box getDX] * [$box getDY] - $used}]
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # A fence takes new cells up to 85% of its area; the rest are left to the legalizer outside it.
  set adopted 0
  set left 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        if {$room($group) >= [cell_area $inst]} {
          $group addInst $inst
          set room($group) [expr {$room($group) - [cell_area $inst]}]
          incr adopted
        } else {
          incr left
        }
        break
      }
    }
  }
  utl::info FLW 950 "New cells taken into the fence they lie in: $adopted; left outside full fences: $left."
}

# The stage scripts call detailed_placement themselves, so the adoption runs ahead of each call.
if {[info commands ::detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    adopt_into_fences
    ::detailed_placement_stock {*}$args
  }
}
