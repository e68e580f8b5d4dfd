read_db $::env(REPORT_ODB)
set block [ord::get_db_block]
set damage $::env(DAMAGE)

# ROUTING
# Wires stay where they were when a cell moves or a pin changes net, so the copy drops its signal and clock
# routing and the reports estimate every net from the placement.
set stripped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "routing removed from $stripped nets"

proc find_inst {name} {
  global block
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no instance $name"
}

switch $damage {
  gray {
    # One first stage of the telemetry write pointer moves from the west column to the east edge.
    set inst [find_inst {u_telemetry_fifo/u_wptr_sync/meta[0]$_DFF_P_}]
    set core [$block getCoreArea]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$core xMax] - 5000}] [$core yCenter]
    puts "moved [$inst getName] to the east edge"
  }
  clock {
    # One pass-through register in the south-east corner leaves the core tree for the tree's root net.
    set inst [find_inst {u_pass_through/stage_south[0]$_DFF_P_}]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^clk(buf|load)} [[$driver getInst] getName]]} {
        break
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net eq [$clock_pin getNet]} {
      error "[$inst getName]/CLK hangs on no clock tree"
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts "[$inst getName]/CLK joined to the tree root [$net getName]"
  }
  cells {
    # Every LVT and RVT logic cell with an SLVT twin swaps to it until half the cells are SLVT.
    set db [ord::get_db]
    set logic {}
    set slvt 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} $name] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[string match *_SL $name]} {
        incr slvt
      } else {
        lappend logic $inst
      }
    }
    set target [expr {($slvt + [llength $logic]) / 2}]
    foreach inst $logic {
      if {$slvt >= $target} {
        break
      }
      set twin [$db findMaster [regsub {_(L|R)$} [[$inst getMaster] getName] _SL]]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr slvt
      }
    }
    puts "$slvt logic cells are SLVT after the swap"
  }
  default {
    error "DAMAGE must be gray, clock or cells"
  }
}

write_db $::env(DAMAGED_ODB)
