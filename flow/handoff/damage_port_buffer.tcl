foreach name {PORT_BUFFER_ODB PORT_BUFFER_PORT PORT_BUFFER_DAMAGED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set port $::env(PORT_BUFFER_PORT)
set shift 40.0

read_db $::env(PORT_BUFFER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUFFER OF THE PORT
set term [$block findBTerm $port]
if {$term eq "NULL" || [$term getNet] eq "NULL"} {
  puts "FAIL: no port $port with a net"
  exit 1
}
set iterms [[$term getNet] getITerms]
if {[llength $iterms] != 1} {
  puts "FAIL: the net of $port joins [llength $iterms] cells, not one buffer"
  exit 1
}
set buffer [[lindex $iterms 0] getInst]

# MOVE
# The buffer moves straight away from the edge that holds the pin, into the core.
set die [$block getDieArea]
set pin [$term getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
set edges [dict create \
  west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
  south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
set step [expr {round($shift * $dbu)}]
lassign [$buffer getLocation] from_x from_y
switch $edge {
  west { set to [list [expr {$from_x + $step}] $from_y] }
  east { set to [list [expr {$from_x - $step}] $from_y] }
  south { set to [list $from_x [expr {$from_y + $step}]] }
  north { set to [list $from_x [expr {$from_y - $step}]] }
}
# The flow holds port buffers FIRM, and the database refuses to move a FIRM cell, so the copy's buffer is
# placed first.
$buffer setPlacementStatus PLACED
$buffer setLocation {*}$to
puts [format "damaged: %s buffer %s moved %.1f um away from the %s edge, from (%.3f, %.3f) to (%.3f, %.3f) um" \
  $port [$buffer getName] $shift $edge [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] \
  [expr {[lindex $to 0] / double($dbu)}] [expr {[lindex $to 1] / double($dbu)}]]

file mkdir [file dirname $::env(PORT_BUFFER_DAMAGED)]
write_db $::env(PORT_BUFFER_DAMAGED)
puts "wrote $::env(PORT_BUFFER_DAMAGED)"
