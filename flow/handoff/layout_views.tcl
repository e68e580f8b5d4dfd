set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# NETLISTS
# Taps, fill and decaps have no signal pin and stay out of both netlists.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
file mkdir $out/netlist
write_verilog -remove_cells $physical $out/netlist/spree_lhm.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/netlist/spree_lhm.pg.v
puts "netlists  without [llength $physical] physical cells: [lsort $physical]"

# SUPPLY PINS
# The block pins are the M9 straps. The M8 straps below them become pins too, so that the abstract can leave
# M8 and M9 open between the straps for the top's own wiring.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    puts "FAIL: no supply net and pin $name"
    exit 1
  }
  set bpin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
  }
  $bpin setPlacementStatus FIRM
  puts "supply    $name: $straps M8 straps added to its M9 pins"
  if {!$straps} {
    puts "FAIL: $name has no M8 strap"
    exit 1
  }
}

# ABSTRACT
# Every routing layer that the block uses is blocked over its whole outline, then M8 and M9, which hold nothing
# but the supply straps, are opened again.
file mkdir $out/lef $::env(HANDOFF_WORK)
set bloated $::env(HANDOFF_WORK)/spree_lhm.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated

set stream [open $bloated]
set lines [split [read $stream] \n]
close $stream
set kept {}
set in_obs 0
set skip 0
set opened {}
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [string trim $line] eq "END"} {
    set in_obs 0
    set skip 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$layer in {M8 M9}}]
    if {$skip} {
      lappend opened $layer
    }
  }
  if {!$skip} {
    lappend kept $line
  }
}
if {[lsort $opened] ne {M8 M9}} {
  puts "FAIL: the abstract's obstructions on M8 and M9 were not found ($opened)"
  exit 1
}
set stream [open $out/lef/spree_lhm.lef w]
puts -nonewline $stream [join $kept \n]
close $stream
puts "wrote     $out/lef/spree_lhm.lef"
