# SRAM CLOCK PINS
# Each SRAM clock pin that pre_cts.tcl took off joins the nearest leaf of the tree that grew from its old net,
# so the SRAM is clocked with the registers around it.
set block [ord::get_db_block]

# Register nets of the tree, each with its depth in buffers from the root.
proc tree_leaves {net} {
  set leaves {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match clkbuf* [[$iterm getInst] getName]] || [string match clkload* [[$iterm getInst] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      } elseif {[$master isSequential]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves [list $net $depth]
    }
  }
  return $leaves
}

foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  set leaves [tree_leaves $root]
  if {[llength $leaves] == 0} {
    utl::error FLW 931 "No register leaf under $root_name for [[$iterm getInst] getName]."
  }

  # Only the deepest register nets count. A few registers also hang on nets near the root, and an SRAM pin there
  # was clocked 179 ps before the latest register of the core tree (compact 1).
  set deepest [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
  set leaves [lmap leaf $leaves {expr {[lindex $leaf 1] == $deepest ? [lindex $leaf 0] : [continue]}}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
  }
  $iterm connect $best
  utl::info FLW 932 [format "%s/%s on %s, driver %.1f um away." [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the mean arrival at the registers, which exists only once the tree is built,
# so the constraints are read again before any timing repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# The SRAM pins joined their leaves outside the estimator's view, so the parasitics are estimated afresh.
estimate_parasitics -placement

# HOLD DELAY CELLS
# Every pass_in and rx_data bit needs 40 to 60 ps of hold delay at FF. In BUFx2 that took five cells a bit and
# 2,600 of them crowded the north-east corner until global routing overflowed, so the HB delay cells, which the
# platform's *xp* pattern bars, are freed for this repair.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing_helper
detailed_placement

# SUPPLY
# Tree, repair and scan-out buffers join the supply nets here.
global_connect
