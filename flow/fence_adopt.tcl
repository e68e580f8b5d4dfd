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
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set home ""
    foreach fence $fences {
      lassign $fence group x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set home $group
        break
      }
    }

    # A cell in the gap beside a fence joins the fence that holds most of the cells it connects to, when that fence
    # is within 3 um. The lane tiles' port buffers sit in the 0.54 um gaps, which the tree and hold repair fill.
    if {$home eq ""} {
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
            dict incr votes $group
          }
        }
      }
      set best 0
      dict for {group count} $votes {
        if {$count > $best} {
          set best $count
          set home $group
        }
      }
      if {$home ne ""} {
        set near 0
        foreach fence $fences {
          lassign $fence group x0 y0 x1 y1
          if {$group eq $home && [$box xMax] >= $x0 - 3000 && [$box xMin] <= $x1 + 3000 &&
              [$box yMax] >= $y0 - 3000 && [$box yMin] <= $y1 + 3000} {
            set near 1
          }
        }
        if {!$near || ![info exists room($home)]} {
          set home ""
        }
      }
    }

    if {$home ne ""} {
      if {$room($home) >= [cell_area $inst]} {
        $home addInst $inst
        set room($home) [expr {$room($home) - [cell_area $inst]}]
        incr adopted
      } else {
        incr left
      }
    }
  }
  # A member that lies outside its fence (a gap cell adopted by vote, or one the global placer left over the edge)
  # moves to the nearest point inside it. The legalizer otherwise fails its first pass on the whole group and
  # packs every member toward the fence edges: route 2's lane tiles came out as rings around an empty centre,
  # with 33% more wire after legalization.
  set snapped 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set boxes [$region getBoundaries]
    foreach inst [$group getInsts] {
      if {![$inst isPlaced] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set box [$inst getBBox]
      lassign [$inst getLocation] x y
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set best ""
      foreach fence $boxes {
        set to_x [expr {min(max($x, [$fence xMin]), [$fence xMax] - $width)}]
        set to_y [expr {min(max($y, [$fence yMin]), [$fence yMax] - $height)}]
        set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $to_x $to_y]
        }
      }
      if {[lindex $best 0] > 0} {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr snapped
      }
    }
  }
  utl::info FLW 950 "New cells taken into the fence they lie in: $adopted; left outside full fences: $left;\
    members moved inside their fence: $snapped."
}

# The stage scripts call detailed_placement themselves, so the adoption runs ahead of each call.
if {[info commands ::detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    adopt_into_fences
    ::detailed_placement_stock {*}$args
  }
}
