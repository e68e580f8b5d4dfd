set corner $::env(NETLIST_CORNER)
set netlist $::env(NETLIST_VERILOG)
set spef $::env(NETLIST_SPEF)

foreach file [list $netlist $spef] {
  if {![file exists $file]} {
    puts "FAIL: no file $file"
    exit 1
  }
}

# The hand-off netlist and SPEF are read as a top would read them, in OpenSTA without the database.
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [concat [glob $libs/asap7sc7p5t_{AO,OA,SIMPLE}_{L,R,SL}VT_${corner}_nldm_211120.lib.gz] \
  [glob $libs/asap7sc7p5t_INVBUF_{L,R,SL}VT_${corner}_nldm_220122.lib.gz] \
  [glob $libs/asap7sc7p5t_SEQ_{L,R,SL}VT_${corner}_nldm_220123.lib] \
  $libs/fakeregfile_64x64.lib $libs/fakeram_256x64.lib] {
  read_liberty $lib
}
read_verilog $netlist
link_design spree_lhm
read_spef $spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || \
  ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL: cannot read report_parasitic_annotation"
  exit 1
}

# Drivers with nothing to drive (spare SRAM outputs, the tree's dummy loads, unread pins) have no parasitics.
set missing {}
set idle 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  } else {
    incr idle
  }
}
puts "netlist   $netlist: [llength [get_cells *]] instances"
puts "spef      $spef: $unannotated drivers without parasitics, $idle of them with nothing to drive, $partial partially annotated"
if {[llength $missing] || $partial} {
  puts "problem: [llength $missing] loaded drivers without parasitics: [join [lrange $missing 0 4] {, }]"
  puts "FAIL: the SPEF does not cover the netlist"
  exit 1
}
puts "PASS: the SPEF annotates every loaded net of the netlist"
