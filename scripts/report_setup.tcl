# CORNER
set project_root [file dirname [file dirname [file normalize [info script]]]]
set report_corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
if {$report_corner ni {slow fast}} {
  puts "FAIL: REPORT_CORNER is '$report_corner', not slow or fast"
  exit 1
}
set process [dict get {slow SS fast FF} $report_corner]

# LIBRARIES
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $libs/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_${process}_nldm_211120.lib.gz] \
  [glob $libs/asap7sc7p5t_INVBUF_{L,R,SL}VT_${process}_nldm_220122.lib.gz] \
  [glob $libs/asap7sc7p5t_SEQ_{L,R,SL}VT_${process}_nldm_220123.lib] \
  $libs/fakeregfile_64x64.lib $libs/fakeram_256x64.lib] {
  read_liberty $lib
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  puts "FAIL: the libraries' time unit is not 1 ps"
  exit 1
}

# DATABASE
set report_odb [expr {[info exists ::env(REPORT_ODB)] ? $::env(REPORT_ODB) : \
  "$project_root/build/flow/results/asap7/spree_lhm/base/6_final.odb"}]
if {![file exists $report_odb]} {
  puts "FAIL: no database at $report_odb"
  exit 1
}
read_db $report_odb
set block [ord::get_db_block]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# STAGE
# The tree builder names its buffers clkbuf_*. The SDC reads the same flag to place its port budgets on the
# built tree, so it must be set before the constraints are read.
set clock_tree_built 0
set routed 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set clock_tree_built 1
    break
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# CONSTRAINTS
set report_mode [expr {[info exists report_mode] ? $report_mode : "func"}]
set report_sdc [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "$project_root/constraints/$report_mode.sdc"}]
read_sdc $report_sdc
puts "sdc       $report_sdc"
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
set spef_variable REPORT_SPEF_[string toupper $report_corner]
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
  read_spef $::env($spef_variable)
  set parasitics "SPEF $::env($spef_variable)"
} elseif {$routed} {
  set scratch [expr {[info exists ::env(REPORT_SCRATCH)] ? $::env(REPORT_SCRATCH) : [file dirname $report_odb]}]
  file mkdir $scratch
  set spef $scratch/report_[pid].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  file delete [$block getName].totCap
  read_spef $spef
  file delete $spef
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "ESTIMATED from placement"
}
set estimated [string match ESTIMATED* $parasitics]

set stage [expr {$routed ? "routed" : ($clock_tree_built ? "clock tree built, not routed" : "placed, no clock tree")}]
puts "database  $report_odb ($stage)"
puts "corner    $report_corner ($process libraries)"
puts "wires     $parasitics"
if {$estimated} {
  puts "note      every delay below is an estimate: the database has no routing"
}

# CLOCK ARRIVAL
# Latest arrival (ps) of a clock's edge (^ or v) at a pin on the propagated tree; empty if the clock does not reach the
# pin or is ideal. An ideal clock launches at its edge, so 0 stands for it where a launch time is wanted.
# The arrivals exist only once a full timing update has run.
sta::worst_slack_cmd max

proc clock_arrival {pin clock_name {mark ^}} {
  set latest {}
  set vertex [lindex [$pin vertices] 0]
  foreach pin_edge {rise fall} {
    set paths [$vertex path_iterator $pin_edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock path_mark] || \
        $clock ne $clock_name || $path_mark ne $mark} {
        continue
      }
      set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}
