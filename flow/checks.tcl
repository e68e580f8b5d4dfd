foreach lib [concat [glob $::env(PLATFORM_LIBS)/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_SS_nldm_211120.lib.gz] \
  [glob $::env(PLATFORM_LIBS)/asap7sc7p5t_INVBUF_{L,R,SL}VT_SS_nldm_220122.lib.gz] \
  [glob $::env(PLATFORM_LIBS)/asap7sc7p5t_SEQ_{L,R,SL}VT_SS_nldm_220123.lib] \
  $::env(PLATFORM_LIBS)/fakeregfile_64x64.lib $::env(PLATFORM_LIBS)/fakeram_256x64.lib] {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# The log between these markers must hold no warning: a name that matches nothing is a failure.
puts "BEGIN SDC"
read_sdc $::env(CHECK_SDC)
puts "END SDC"

# UNCONSTRAINED
# Inputs that drive nothing yet (scan_in until the chains are stitched) are listed so the log check skips them.
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set net [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {[$net getNet] eq "NULL" || [llength [[$net getNet] getITerms]] == 0} {
    puts "UNLOADED [get_full_name $port]"
  }
}
puts "BEGIN SETUP"
check_setup -verbose
puts "END SETUP"

if {$::env(CHECK_MODE) ne "func"} {
  puts "END CHECKS"
  exit
}

# PLACEMENT AND MACROS
set failed [catch {check_placement -verbose} message]
puts "CHECK placement violations $failed"
if {$failed} {
  puts $message
}

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  puts "CHECK macro [$inst getName] inside [expr {$inside ? 0 : 1}]"
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
      [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "CHECK macro [$inst getName] overlaps 1"
    }
  }
}

# REGION FILL
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set used 0.0
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    if {[[$inst getMaster] isBlock] || $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set used [expr {$used + double([$inst_box getDX]) * [$inst_box getDY]}]
  }
  set area [expr {double([$box getDX]) * [$box getDY]}]
  puts [format "REGION %s %.1f%% of %.0f um2" [$region getName] [expr {100.0 * $used / $area}] [expr {$area / 1e6}]]
}

# SUPPLY
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr floating
    }
  }
}
puts "CHECK supply pins off their net $floating"
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  puts "CHECK power grid $net $failed"
  if {$failed} {
    puts $message
  }
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
# The crossing bounds (set_max_delay) form the group "path delay".
foreach clock {core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 rx_clk_4 apb_clk {path delay}} {
  set worst [get_property [find_timing_paths -path_delay max -group_path_count 1 -path_group [list $clock]] slack]
  set total 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -path_group [list $clock]] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
  }
  puts [format "SLACK %s worst %.1f total %.1f" [string map {" " _} $clock] $worst $total]
}
report_tns
report_wns
puts "END CHECKS"
