source [file join [file dirname [info script]] port_figures.tcl]

set model_file $::env(MODEL_LIB)
set reference_file $::env(MODEL_REFERENCE)
set tolerance $::env(MODEL_TOLERANCE)
set problems {}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# REFERENCE
# Figures of the routed block at this corner, from the session that wrote the model.
if {![file exists $reference_file]} {
  fail "no reference at $reference_file"
}
set sample {}
set ports {}
set stream [open $reference_file]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[lindex $line 0] eq "port"} {
    lappend ports [lindex $line 1] [lindex $line 2]
  } elseif {[llength $line] == 8} {
    lappend sample $line
  } else {
    fail "cannot read this reference line: $line"
  }
}
close $stream
if {![llength $sample] || ![llength $ports]} {
  fail "the reference holds [llength $sample] sampled ports and [llength $ports] ports"
}

# MODEL
if {![file exists $model_file]} {
  fail "no model at $model_file"
}
read_liberty $model_file
if {[llength [get_lib_cells -quiet */spree_lhm]] != 1} {
  fail "$model_file holds no cell spree_lhm"
}

# A top that holds the block alone, with one port for each of the block's pins.
set widths {}
foreach {name direction} $ports {
  if {$direction ni {input output}} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict set widths $base [list $direction [expr {max($bit + 1, [dict exists $widths $base] ? [lindex [dict get $widths $base] 1] : 0)}]]
  } else {
    dict set widths $name [list $direction 0]
  }
}
set wrapper [file rootname $::env(MODEL_WORK)/[file tail $model_file]]_top.v
file mkdir [file dirname $wrapper]
set stream [open $wrapper w]
puts $stream "module handoff_top ([join [dict keys $widths] {, }]);"
dict for {base shape} $widths {
  lassign $shape direction width
  puts $stream "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$base;"
}
puts $stream "  spree_lhm u_block ([join [lmap base [dict keys $widths] {string cat . $base ( $base )}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design handoff_top

# The supply pins stay unconnected, but the model must carry them as the layout does.
foreach {name direction} $ports {
  if {[llength [get_pins -quiet "u_block/$name"]] != 1} {
    lappend problems "the model has no pin $name"
  }
}

# CONSTRAINTS
# Each sampled port is timed against its own clock from 0, as in the reference session, with the integration
# SDC's output load.
foreach entry $sample {
  lassign $entry name direction clock period
  if {![llength [get_clocks -quiet $clock]]} {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  if {$direction eq "input"} {
    set_input_delay -clock $clock 0 [get_ports $name]
  } else {
    set_output_delay -clock $clock 0 [get_ports $name]
    set_load 4 [get_ports $name]
  }
}

# With ideal clocks OpenSTA takes the insertion on the model's clock pins off its clock-to-output arcs.
set_propagated_clock [all_clocks]

# COMPARISON
# The model keeps one clock-to-output an arc, the latest, which write_timing_model also gives to hold. The
# earliest clock-to-output of the routed block is listed beside it, and how far the model lies above it. A port
# that the reference records without a timed path must have no arc in the model either.
puts "model     $model_file"
puts "reference $reference_file"
puts "tolerance $tolerance ps on setup, hold and latest clock-to-output; derated: the block's own figure with the SDC's derates"
puts [format "%-18s %-10s %-9s %9s %9s %7s %9s" port arc clock model routed diff derated]
set compared 0
set missing 0
set missing_earliest 0
set untimed 0
set worst 0.0
set earliest_gap 0.0
foreach entry $sample {
  lassign $entry name direction clock period routed_max routed_min derated_max derated_min
  lassign [port_figures $name] model_max model_min
  if {$direction eq "input"} {
    set arcs {setup hold}
  } else {
    set arcs {clk-q earliest}
  }
  foreach arc $arcs model [list $model_max $model_min] routed [list $routed_max $routed_min] \
    derated [list $derated_max $derated_min] {
    if {$model eq "none" && $routed eq "none"} {
      puts [format "%-18s %-10s %-9s %9s %9s" $name $arc $clock none none]
      incr untimed
      continue
    }
    if {$model eq "none" || $routed eq "none"} {
      puts [format "%-18s %-10s %-9s %9s %9s" $name $arc $clock $model $routed]
      lappend problems "$name $arc: an arc on one side only, model $model, routed block $routed"
      if {$arc eq "earliest"} {
        incr missing_earliest
      } else {
        incr missing
      }
      continue
    }
    set diff [expr {$model - $routed}]
    puts [format "%-18s %-10s %-9s %9.1f %9.1f %7.1f %9s" $name $arc $clock $model $routed $diff $derated]
    if {$arc eq "earliest"} {
      set earliest_gap [expr {max($earliest_gap, $diff)}]
      continue
    }
    incr compared
    set worst [expr {max($worst, abs($diff))}]
    if {abs($diff) > $tolerance} {
      lappend problems [format "%s %s: model %.1f ps, routed block %.1f ps, %.1f ps apart (tolerance %.1f)" \
        $name $arc $model $routed $diff $tolerance]
    }
  }
}
puts [format "earliest  the routed block's earliest clock-to-output lies up to %.1f ps below the model's" $earliest_gap]
puts "untimed   $untimed arcs absent from both the model and the routed block"

foreach problem $problems {
  puts "problem: $problem"
}
if {[llength $problems]} {
  # Earliest rows are listed, not compared, so a missing one is a problem of its own beside the arcs.
  set off [expr {[llength $problems] - $missing - $missing_earliest}]
  puts "FAIL: [file tail $model_file]: $off of $compared compared arcs off; on one side only: $missing arc(s), $missing_earliest earliest row(s)"
  exit 1
}
if {!$compared} {
  fail "[file tail $model_file]: no arc compared"
}
puts [format "PASS: %s: %d arcs of %d ports agree with the routed block within %.1f ps (worst %.1f ps), %d absent from both" \
  [file tail $model_file] $compared [llength $sample] $tolerance $worst $untimed]
