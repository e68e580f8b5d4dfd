set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# CLOCK OF EACH SCAN FLOP
# Each flop's clock pin is traced back through buffers, clock gates and muxes to the functional clock port
# that feeds it. scan_clk and scan_mode are the muxes' other inputs and do not count.
set functional_clocks {core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 rx_clk_4 apb_clk}
array set ::clock_of_net {}

proc clock_sources {net} {
  set name [$net getName]
  if {[info exists ::clock_of_net($name)]} {
    return $::clock_of_net($name)
  }
  set ::clock_of_net($name) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend sources {*}[clock_sources [[$driver findITerm CLK] getNet]]
      continue
    }
    if {[[$driver getMaster] isSequential]} {
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend sources {*}[clock_sources [$input getNet]]
      }
    }
  }
  set ::clock_of_net($name) [lsort -unique $sources]
  return $::clock_of_net($name)
}

set flops_of_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks {}
  foreach source [clock_sources [[$inst findITerm CLK] getNet]] {
    if {$source in $functional_clocks} {
      lappend clocks $source
    }
  }
  if {[llength $clocks] != 1} {
    utl::error FLW 940 "Scan flop [$inst getName] has functional clocks {$clocks}, not exactly one."
  }
  dict lappend flops_of_clock [lindex $clocks 0] $inst
}

# ORDER BY LOCATION
# A chain runs east through the upper half of its band and back west through the lower half, so both of its
# ends lie by the scan pins on the west edge. Each half is walked in columns, up and down in turn.
set column_width [expr {round(2.0 * $dbu)}]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc walk {insts eastward column_width} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set column [expr {$x / $column_width}]
    if {!$eastward} {
      set column [expr {-$column}]
    }
    set along [expr {($column % 2 == 0) ? $y : -$y}]
    lappend keyed [list $column $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc by_height {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [location $inst] 1] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend order [lindex $entry 1]
  }
  return $order
}

proc chain_order {insts column_width} {
  set sorted [by_height $insts]
  set half [expr {[llength $sorted] / 2}]
  set lower [lrange $sorted 0 [expr {$half - 1}]]
  set upper [lrange $sorted $half end]
  return [concat [walk $upper 1 $column_width] [walk $lower 0 $column_width]]
}

# A chain never ends on a synchronizer's first stage, whose output would then reach scan_out.
proc first_stage {inst} {
  return [regexp {/meta[^/]*$} [string map {\\ {}} [$inst getName]]]
}

proc settle_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $order $index]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 941 "A scan chain holds only synchronizer first stages."
  }
  set inst [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $inst]]
}

# CHAINS PER CLOCK
# Ten core chains in bands of equal count from south to north, then one chain per lane and one for apb.
set chains {}
set core_flops [by_height [dict get $flops_of_clock core_clk]]
set core_count [llength $core_flops]
for {set band 0} {$band < 10} {incr band} {
  set first [expr {$band * $core_count / 10}]
  set last [expr {($band + 1) * $core_count / 10 - 1}]
  lappend chains [list core_clk [lrange $core_flops $first $last]]
}
foreach clock {rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 rx_clk_4 apb_clk} {
  lappend chains [list $clock [dict get $flops_of_clock $clock]]
}

# STITCH
# Each flop's scan input leaves its placeholder tie and takes the previous flop's QN. The chain's end feeds a
# buffer beside the last flop, in the last flop's fence, so the functional net keeps its single load; that buffer
# feeds a second one at the scan_out pin.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_list [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
set stitched 0
set port_buffers {}
foreach chain $chains {
  lassign $chain clock insts
  set order [settle_end [chain_order $insts $column_width]]

  # The chain's first SI is fed through an input buffer at the pin, because the floorplan's port buffering ran
  # while scan_in had no load.
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  [$in_buffer findITerm A] connect [$in_term getNet]
  set previous [odb::dbNet_create $block scan_in_net_$index]
  [$in_buffer findITerm Y] connect $previous
  set pin_box [$in_term getBBox]
  lappend port_buffers [list $in_buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] [$in_term getNet]]

  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_net_[$inst getId]]
    }
    set previous [$output getNet]
    incr stitched
  }

  set last [lindex $order end]
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 945 "scan_out\[$index\] is driven by [$tie getName], not by a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  set chain_end [odb::dbNet_create $block scan_out_net_$index]
  [$buffer findITerm Y] connect $chain_end
  lassign [location $last] x y
  $buffer setLocation $x [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED
  set group [$last getGroup]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }

  # A second buffer drives the port from beside its pin, so that the wire from the chain's end lies inside the
  # block's timing arc, as for every other port.
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set port_buffer [odb::dbInst_create $block $buffer_master scan_out_port_buffer_$index]
  [$port_buffer findITerm A] connect $chain_end
  [$port_buffer findITerm Y] connect $out_net
  set pin_box [$out_term getBBox]
  lappend port_buffers [list $port_buffer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $out_net]

  puts $chain_list "chain $index $clock [llength $order] [[lindex $order 0] getName] [$last getName]"
  utl::info FLW 942 "Scan chain $index on $clock: [llength $order] flops."
  incr index
}
close $chain_list

# The scan ports' buffers are held at their pins like every other port buffer (hold_port_buffers.tcl); in compact 1
# the legalizer and hold repair left scan_in's first cell up to 11.9 um from the pin.
source $::env(FLOW_SCRIPTS)/hold_port_buffers.tcl
hold_port_buffers $port_buffers

# PLACEHOLDER TIES
set removed 0
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  utl::error FLW 943 "Stitched $stitched of $scan_flops scan flops."
}
utl::info FLW 944 "Scan stitch: $index chains, $removed placeholder ties removed."
