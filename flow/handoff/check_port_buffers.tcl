foreach name {PORT_BUFFER_ODB PORT_BUFFER_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set limit $::env(PORT_BUFFER_LIMIT)
if {![string is double -strict $limit] || $limit <= 0} {
  puts "FAIL: PORT_BUFFER_LIMIT reads '$limit', not a distance in um"
  exit 1
}
if {![file exists $::env(PORT_BUFFER_ODB)]} {
  puts "FAIL: no database at $::env(PORT_BUFFER_ODB)"
  exit 1
}
if {[catch {read_db $::env(PORT_BUFFER_ODB)} message]} {
  puts "FAIL: $::env(PORT_BUFFER_ODB) does not read: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: $::env(PORT_BUFFER_ODB) holds no block"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# A buffer here is a BUF or HB (hold delay) cell: one signal input, one signal output.
proc is_buffer {master} {
  if {[$master getType] ne "CORE" || ![regexp {^(BUFx|HB)\d} [$master getName]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc pin_list {iterms} {
  set names [lmap iterm [lrange $iterms 0 2] {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  if {[llength $iterms] > 3} {
    lappend names "and [expr {[llength $iterms] - 3}] more"
  }
  return [join $names ", "]
}

# PORTS AND THEIR BUFFERS
# The port buffer is the one cell on the port's net, whatever its name, joined by its input for an input port
# and by its output for an output port. A hold delay cell put between the pin and the buffer takes its place.
# Exempt by rule: supply ports, a clock port whose net goes straight to its clock mux, and an input that
# joins no cell.
set problems {}
set far {}
set covered 0
set found 0
set worst 0.0
set worst_port ""
set supply 0
set exempt_clocks {}
set exempt_unused {}
foreach term [$block getBTerms] {
  set port [$term getName]
  set direction [$term getIoType]
  set net [$term getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    incr supply
    continue
  }
  set iterms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  if {[llength $iterms] == 0} {
    if {$direction eq "INPUT"} {
      lappend exempt_unused $port
    } else {
      incr covered
      lappend problems "$port has no port buffer: its [string tolower $direction] net joins no cell"
    }
    continue
  }

  set buffer ""
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
    set iterm [lindex $iterms 0]
    set master [[$iterm getInst] getMaster]
    if {[is_buffer $master] && (($direction eq "INPUT" && [$iterm isInputSignal]) ||
                                ($direction eq "OUTPUT" && [$iterm isOutputSignal]))} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" && [$net getSigType] eq "CLOCK"} {
    lappend exempt_clocks $port
    continue
  }

  incr covered
  if {$buffer eq ""} {
    set others [expr {[llength [$net getBTerms]] - 1}]
    lappend problems "$port has no port buffer: its net joins [pin_list $iterms][expr {$others ? " and $others other ports" : ""}]"
    continue
  }
  incr found
  set name [$buffer getName]
  set master [[$buffer getMaster] getName]
  if {![$buffer isPlaced]} {
    lappend problems "$port buffer $name ($master) is not placed"
    continue
  }
  if {[llength [$term getBPins]] == 0} {
    lappend problems "$port has no pin shape to measure from"
    continue
  }

  # Manhattan distance from the centre of the pin shape to the nearest point of the buffer's outline
  set pin [$term getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set box [$buffer getBBox]
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  set distance [expr {($dx + $dy) / $dbu}]
  if {$distance > $worst || $worst_port eq ""} {
    set worst $distance
    set worst_port "$port, $name"
  }
  if {$distance > $limit} {
    lappend far [list $distance $port $name $master]
  }
}

foreach entry [lsort -real -decreasing -index 0 $far] {
  lassign $entry distance port name master
  lappend problems [format "%s buffer %s (%s) stands %.2f um from its pin, beyond %.2f um" $port $name $master \
    $distance $limit]
}
foreach problem $problems {
  puts "problem: $problem"
}

# SUMMARY
puts "exempt: [llength $exempt_clocks] clock ports without a buffer[expr {[llength $exempt_clocks] ? " ([join $exempt_clocks])" : ""}]"
puts "exempt: [llength $exempt_unused] inputs that join no cell[expr {[llength $exempt_unused] ? " ([join $exempt_unused])" : ""}]"
puts [format "ports: %d in all, %d supply, %d exempt, %d to cover; %d port buffers found" \
  [llength [$block getBTerms]] $supply [expr {[llength $exempt_clocks] + [llength $exempt_unused]}] $covered $found]
if {$found > 0} {
  puts [format "distance: worst %.2f um (%s), %d beyond %.2f um" $worst $worst_port [llength $far] $limit]
}

set missing [expr {$covered - $found}]
if {$found == 0} {
  puts "FAIL: no port buffer found in [file tail $::env(PORT_BUFFER_ODB)]"
  exit 1
}
if {[llength $problems] > 0} {
  puts [format "FAIL: %d of %d port buffers beyond %.2f um of their pins, %d ports without a buffer, %d other problems" \
    [llength $far] $found $limit $missing [expr {[llength $problems] - [llength $far] - $missing}]]
  exit 1
}
puts [format "PASS: all %d port buffers within %.2f um of their pins, the worst at %.2f um" $found $limit $worst]
