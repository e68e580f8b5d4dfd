lassign $argv kind input output

proc slurp {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc write {path text} {
  file mkdir [file dirname $path]
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

switch $kind {
  model {
    # The setup arc of one input port is made 60 ps longer.
    set port [lindex $argv 3]
    set text [slurp $input]
    set pin [string first "pin(\"$port\")" $text]
    set arc [string first {timing_type : setup_rising;} $text $pin]
    set next [string first {pin(} $text [expr {$pin + 1}]]
    if {$next < 0} {
      set next [string length $text]
    }
    if {$port eq "" || $pin < 0 || $arc < 0 || $arc > $next} {
      puts "no setup arc on '$port' in $input"
      exit 1
    }
    foreach count {1 2} {
      regexp -start $arc -indices {values\("([-0-9.]+)"\)} $text -> span
      set value [string range $text {*}$span]
      set damaged [format %.5f [expr {$value + 60.0}]]
      set text [string replace $text {*}$span $damaged]
      puts "$port setup: $value ps made $damaged ps"
      set arc [expr {[lindex $span 0] + [string length $damaged]}]
    }
    write $output $text
  }
  drop-arc {
    # The timing groups of one port are taken out, so that the model has no arc there.
    set port [lindex $argv 3]
    set text [slurp $input]
    set pin [string first "pin(\"$port\")" $text]
    set end [string first "\n    \}\n" $text $pin]
    set arc [string first "      timing() \{" $text $pin]
    if {$port eq "" || $pin < 0 || $end < 0 || $arc < 0 || $arc > $end} {
      puts "no arc on '$port' in $input"
      exit 1
    }
    write $output [string replace $text $arc $end]
    puts "$port: its arcs taken out"
  }
  abstract {
    # fec_data[100] is moved from its north-edge layer to M6.
    set text [slurp $input]
    set pin [string first "PIN fec_data\[100\]\n" $text]
    set end [string first "END fec_data\[100\]\n" $text $pin]
    if {$pin < 0 || $end < 0} {
      puts "no pin fec_data\[100\] in $input"
      exit 1
    }
    regsub -all {LAYER M\d+ ;} [string range $text $pin $end] {LAYER M6 ;} moved
    write $output [string replace $text $pin $end $moved]
    puts "fec_data\[100\] moved to M6"
  }
  spef {
    # The parasitics of the net at pass_in[259] are taken out. The file is large, so it is copied line by line.
    set in [open $input]
    file mkdir [file dirname $output]
    set out [open $output w]
    set id ""
    set skipping 0
    while {[gets $in line] >= 0} {
      if {$id eq "" && [regexp {^(\*\d+) pass_in\\?\[259\\?\]$} $line -> id]} {
        puts "pass_in\[259\] is $id in the name map"
      }
      if {$id ne "" && [string equal -length [string length "*D_NET $id "] $line "*D_NET $id "]} {
        set skipping 1
      }
      if {!$skipping} {
        puts $out $line
      } elseif {$line eq "*END"} {
        set skipping 0
        puts "the parasitics of $id taken out"
      }
    }
    close $in
    close $out
    if {$id eq ""} {
      puts "no net pass_in\[259\] in $input"
      exit 1
    }
  }
  sdc {
    # The cut of the scan flops' D pins is taken out, so that the data ports reach checks in shift.
    set lines [split [slurp $input] \n]
    set cut [lsearch -glob $lines {set_false_path -to \[get_pins -of_objects $scan_flops *}]
    if {$cut < 0} {
      puts "no cut of the scan flops' D pins in $input"
      exit 1
    }
    write $output [join [lreplace $lines $cut $cut] \n]
    puts "the cut of the scan flops' D pins taken out"
  }
  default {
    puts "usage: damage.tcl model|drop-arc INPUT OUTPUT PORT, or abstract|spef|sdc INPUT OUTPUT"
    exit 1
  }
}
