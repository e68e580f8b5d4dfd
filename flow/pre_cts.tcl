source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# CLOCK MUXES
# Synthesis builds each clock mux from NAND2x1 cells, which the resizer leaves alone on a clock net; at x1 they
# take 120 ps of the core clock's insertion delay, so they are swapped for the x2 cell here.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^u_clock_reset/.*_mux/} [string map {\\ {}} [$inst getName]]] &&
      [regexp {^NAND2x1_ASAP7_75t_(\w+)$} $master -> flavour]} {
    $inst swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_$flavour]
    utl::info FLW 933 "Clock mux cell [$inst getName] from $master to NAND2x2_ASAP7_75t_$flavour."
  }
}

source $::env(FLOW_SCRIPTS)/fence_adopt.tcl

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers, so their
# clock pins leave the tree here and post_cts.tcl joins each to the nearest leaf of its register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 930 "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]."

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the tree is routed mainly on M5, which has 19.
set_wire_rc -clock -layer M5
