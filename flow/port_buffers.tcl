# PORT BUFFERS AT THEIR PINS
# The global placer pulls each port buffer toward the logic it serves, some of them 100 um and more from their
# pins. The wire between pin and buffer then lies outside every timing arc of the block's timing model, which
# counts it as load alone, and a top sees a port whose figures depend on its own load more than the model says.
# Before the placement's repair, each buffer that the port buffering added (a buffer whose input or output net
# joins only it and one port) is packed onto the free sites nearest its pin and held there (hold_port_buffers.tcl).
source $::env(FLOW_SCRIPTS)/hold_port_buffers.tcl

set buffers {}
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
  lappend buffers [list $inst [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $net]
}
if {[llength $buffers] == 0} {
  utl::error FLW 952 "No port buffer found to place at its pin."
}
hold_port_buffers $buffers 1
