set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set problems {}
set start [clock seconds]

source [file join [file dirname [info script]] port_figures.tcl]

# LIBRARIES
# The SRAM views exist at typical only, and the SDC derates them.
if {$corner ni {SS TT FF}} {
  puts "FAIL: HANDOFF_CORNER is '$corner', not SS, TT or FF"
  exit 1
}
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_${corner}_nldm_211120.lib.gz] \
  [glob $libs/asap7sc7p5t_INVBUF_{L,R,SL}VT_${corner}_nldm_220122.lib.gz] \
  [glob $libs/asap7sc7p5t_SEQ_{L,R,SL}VT_${corner}_nldm_220123.lib] \
  $libs/fakeregfile_64x64.lib $libs/fakeram_256x64.lib] {
  read_liberty $lib
}

# DATABASE
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# PARASITICS
# Once timed, a net keeps its reduced parasitics, which a later change of its load does not reach. The SPEF is
# read again wherever the output loads change.
set spef $::env(HANDOFF_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
proc read_parasitics {} {
  sta::set_path_divider $::divider
  read_spef $::spef
  sta::set_path_divider /
}

# The sign-off writes its SPEF with | as divider and plain slashes in the names that the tree builder escaped
# (the gated tree's buffers). With that SPEF the database takes the same names.
if {$divider ne "/"} {
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  puts "renamed   $renamed instances and nets with escaped slashes, as the SPEF names them"
}

read_parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  puts "FAIL: cannot read report_parasitic_annotation:\n$annotation"
  exit 1
}

# Drivers with nothing to drive (spare SRAM outputs, the tree's dummy loads, unread pins) have no parasitics.
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [$block findITerm $name]
  }
  if {$term eq "NULL"} {
    lappend missing $name
    continue
  }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $name
  }
}
puts "parasitics $spef (divider $divider): [llength $missing] loaded drivers without them"
if {[llength $missing]} {
  puts "problem: the SPEF leaves [llength $missing] loaded drivers unannotated: [join [lrange $missing 0 4] {, }]"
  puts "FAIL: $mode views at $corner"
  exit 1
}

# CONSTRAINTS
# The template reads each clock's arrival at its registers, which is measured below on this same tree. Until
# then every arrival is 0: port delays enter neither the arrivals, the timing model nor the reference figures.
foreach clock {core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 rx_clk_4 apb_clk scan_clk} {
  set clock_arrival($clock,late) 0
  set clock_arrival($clock,early) 0
}
source $::env(HANDOFF_SDC)

# CLOCK ARRIVALS
# The sign-off's helper picks, for each clock, the register nearest the mean arrival of the tree. The budgets
# count from that register's late and early arrival.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set arrival_lines {}
foreach clock [lsort [lmap one [all_clocks] {get_name $one}]] {
  lassign [at_mean_arrival $clock] - - - pin
  if {$pin eq ""} {
    puts "FAIL: no register near the mean arrival of $clock"
    exit 1
  }
  set vertex [lindex [$pin vertices] 0]
  set late [ps [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
  set early [ps [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
  set mean [format %.1f [mean_clock_arrival $clock]]
  lappend arrival_lines [list $clock $late $early $mean [get_full_name $pin]]
  puts [format "arrival   %-9s late %6.1f  early %6.1f  mean %6.1f ps  at %s" $clock $late $early $mean [get_full_name $pin]]
}

# INTEGRATION SDC
file mkdir $out/sdc $work
set sdc_file $out/sdc/spree_lhm_${mode}_$corner.sdc
set stream [open $sdc_file w]
puts $stream "# CLOCK ARRIVALS"
puts $stream "# $corner corner of $::env(HANDOFF_SOURCE): arrival (ps) of each clock's rising edge at one register"
puts $stream "# near the mean of its tree, latest and earliest, with the derates below."
foreach line $arrival_lines {
  lassign $line clock late early mean pin
  puts $stream "set clock_arrival($clock,late) $late"
  puts $stream "set clock_arrival($clock,early) $early"
}
puts $stream ""
set template [open $::env(HANDOFF_SDC)]
puts -nonewline $stream [read $template]
close $template
close $stream
puts "wrote     $sdc_file ([expr {[clock seconds] - $start}] s)"

set stream [open $work/arrivals_${mode}_$corner.txt w]
foreach line $arrival_lines {
  puts $stream [join $line]
}
close $stream

# TIMING MODEL AND REFERENCE
# write_timing_model sets the SDC's port delays, loads and derates aside. The reference figures are taken the
# same way: each sampled port gets a delay of 0 against its own clock, and the derates are taken off after the
# derated figures have been read.
set model_file $out/lib/spree_lhm_${mode}_$corner.lib
file mkdir [file dirname $model_file]
read_parasitics
write_timing_model -library_name spree_lhm_${mode}_$corner -cell_name spree_lhm $model_file
puts "wrote     $model_file ([expr {[clock seconds] - $start}] s)"

# SAMPLE
# One or more ports of each group: {port clock}. The scan inputs have no setup check in func, so the scan group
# is sampled at its outputs there. fec_data[79] and scan_out[0] had their buffers 101 and 204 um from their pins
# in route 6.
set sample {
  rx_data_0[0] rx_clk_0   rx_data_2[64] rx_clk_2   rx_data_4[127] rx_clk_4   rx_valid_1 rx_clk_1   rx_valid_3 rx_clk_3
  fec_data[0] core_clk    fec_data[79] core_clk    fec_data[300] core_clk   fec_data[511] core_clk    fec_valid core_clk
  fec_epoch[2] core_clk
  fov_ack core_clk        fov_far_epoch[1] core_clk fov_far_map[7] core_clk
  fov_req_valid core_clk  fov_req_epoch[3] core_clk fov_req_map[11] core_clk
  pass_in[0] core_clk     pass_in[259] core_clk    pass_in[519] core_clk
  pass_out[0] core_clk    pass_out[259] core_clk   pass_out[519] core_clk
  apb_psel apb_clk        apb_penable apb_clk      apb_pwrite apb_clk        apb_paddr[2] apb_clk  apb_pwdata[31] apb_clk
  apb_prdata[0] apb_clk   apb_prdata[31] apb_clk   apb_pready apb_clk        apb_pslverr apb_clk
  telem_tdata[0] apb_clk  telem_tdata[31] apb_clk  telem_tvalid apb_clk      telem_tlast apb_clk
  telem_tready apb_clk    irq apb_clk
  scan_out[0] core_clk    scan_out[12] rx_clk_2    scan_out[15] apb_clk
}
set untimed {}

# Shift times every data port against scan_clk, and every chain's ports are sampled. The SDC cuts the scan flops'
# D pins, so the data inputs other than scan_in reach no check and are sampled to show that the model has no arc
# there either.
if {$mode eq "shift"} {
  set functional $sample
  set sample {}
  foreach {name clock} $functional {
    if {![string match scan_* $name]} {
      lappend sample $name scan_clk
      if {[get_property [get_ports $name] direction] eq "input"} {
        lappend untimed $name
      }
    }
  }
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend sample scan_in\[$chain\] scan_clk scan_out\[$chain\] scan_clk
  }
}

foreach {name clock} $sample {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay -clock $clock 0 $port
  } else {
    set_output_delay -clock $clock 0 $port
  }
}

read_parasitics
set derated {}
foreach {name clock} $sample {
  dict set derated $name [port_figures $name]
}
unset_timing_derate
set reference_file $work/reference_${mode}_$corner.txt
set stream [open $reference_file w]
puts $stream "# port direction clock period(ps) nominal(max min) derated(max min); inputs: setup and hold margin, outputs: clock to output; none: no timed path"
foreach {name clock} $sample {
  set nominal [port_figures $name]
  set period [get_property [get_clocks $clock] period]
  set direction [get_property [get_ports $name] direction]
  puts $stream [join [concat [list $name $direction $clock $period] $nominal [dict get $derated $name]]]
  set figures [concat $nominal [dict get $derated $name]]
  if {$name in $untimed} {
    if {[llength [lsearch -all -exact -not $figures none]]} {
      lappend problems "$name has a timed path to or from $clock ($figures), but is sampled as having none"
    }
  } elseif {"none" in $figures} {
    lappend problems "$name has no timed path to or from $clock"
  }
}
foreach port [get_ports *] {
  puts $stream "port [get_full_name $port] [get_property $port direction]"
}
close $stream
puts "wrote     $reference_file ([expr {[clock seconds] - $start}] s), [llength $untimed] of [expr {[llength $sample] / 2}] sampled ports without a timed path"

# READ BACK
# The written SDC must read on the block as it stands, with the measured arrivals.
if {[catch {source $sdc_file} message]} {
  lappend problems "$sdc_file does not read: $message"
}

foreach problem $problems {
  puts "problem: $problem"
}
if {[llength $problems]} {
  puts "FAIL: $mode views at $corner"
  exit 1
}
puts "PASS: $mode views at $corner ([expr {[clock seconds] - $start}] s)"
