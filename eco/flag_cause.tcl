read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) a]
source $::env(FLOW_SCRIPTS)/fence_adopt.tcl

proc fail {message} {
  utl::error FLW 960 "flag cause ECO: $message"
}

proc line {text} {
  puts $::report $text
  puts $text
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# REGISTERS BY NAME
# Synthesis names a register's flop after its wire and its Yosys cell type (flagged[0]$_SDFFE_PP0P_).
array set ::register_of {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [plain [$inst getName]] -> register]} {
    lappend ::register_of($register) $inst
  }
}

proc register {name} {
  if {![info exists ::register_of($name)] || [llength $::register_of($name)] != 1} {
    fail "no single flop for register $name"
  }
  return [lindex $::register_of($name) 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[plain [$inst getName]] has no net on $pin"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# COPIES OF A SIGNAL
# Buffers (and hold cells) keep a signal's sense and inverters turn it. A patch input takes the copy of its sense
# that lies nearest the patch, so that no long wire runs back to the source flop.
proc copies {net sense} {
  set found [list [list $net $sense]]
  set queue [list [list $net $sense]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current current_sense
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set next_sense $current_sense
      } elseif {[regexp {^INV} $master]} {
        set next_sense [expr {!$current_sense}]
      } else {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set entry [list [$output getNet] $next_sense]
          lappend found $entry
          lappend queue $entry
        }
      }
    }
  }
  return $found
}

proc nearest_copy {net target} {
  set best ""
  foreach entry [copies $net 0] {
    lassign $entry copy sense
    if {$sense} {
      continue
    }
    set source [driver $copy]
    set where [expr {$source eq "" ? $target : [center $source]}]
    set cost [distance $where $target]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $copy $cost]
    }
  }
  return [lindex $best 0]
}

# START
# Fillers come out so that the new cells find sites. The router's incremental mode starts before any edit.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set start_cells [$block getInsts]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# ANCHORS
proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set compare_stage {}
foreach name {u_health/compare_valid u_health/compare_lane[0] u_health/compare_lane[1] u_health/compare_lane[2]
  u_health/compare_over[0] u_health/compare_over[1] u_health/compare_over[2] u_health/compare_over[3]} {
  lappend compare_stage [register $name]
}
set read_stage {}
for {set bit 0} {$bit < 25} {incr bit} {
  lappend read_stage [register u_core_registers/ack_rdata\[$bit\]]
}
set anchor(flag_cause_health) [centroid $compare_stage]
set anchor(flag_cause_read) [centroid $read_stage]

# BOUNDARY NETS
# Patch inputs from flops take the flop's QN net or a buffered copy of it; the released next state of ack_rdata
# and ack_error is the net on their D pins, which then take the patch's outputs.
proc master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    fail "no cell $name in the database's libraries"
  }
  return $master
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    fail "net $name exists already"
  }
  $net setSigType SIGNAL
  return $net
}

array set prefix_of {flag_cause_health u_health flag_cause_read u_core_registers}

# A new buffer takes the given loads off a net onto a net of its own.
proc insert_buffer {master name source loads} {
  set buffer [odb::dbInst_create $::block [master $master] $name]
  set output [new_net ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  return $buffer
}

set boundary(flag_cause_health,reset) [nearest_copy [$block findNet core_reset] $anchor(flag_cause_health)]
set boundary(flag_cause_health,compare_valid_n) \
  [nearest_copy [pin_net [register u_health/compare_valid] QN] $anchor(flag_cause_health)]
for {set bit 0} {$bit < 3} {incr bit} {
  set boundary(flag_cause_health,compare_lane_n\[$bit\]) \
    [nearest_copy [pin_net [register u_health/compare_lane\[$bit\]] QN] $anchor(flag_cause_health)]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set boundary(flag_cause_health,compare_over_n\[$bit\]) \
    [nearest_copy [pin_net [register u_health/compare_over\[$bit\]] QN] $anchor(flag_cause_health)]
}
for {set bit 0} {$bit < 5} {incr bit} {
  set boundary(flag_cause_health,alive_n\[$bit\]) \
    [nearest_copy [pin_net [register u_read_control/alive\[$bit\]] QN] $anchor(flag_cause_health)]
}

set boundary(flag_cause_read,access_valid_n) \
  [nearest_copy [pin_net [register u_core_registers/access_valid] QN] $anchor(flag_cause_read)]
set boundary(flag_cause_read,access_write_n) \
  [nearest_copy [pin_net [register u_core_registers/access_write] QN] $anchor(flag_cause_read)]
for {set bit 0} {$bit < 10} {incr bit} {
  set boundary(flag_cause_read,access_word_n\[$bit\]) \
    [nearest_copy [pin_net [register u_core_registers/access_word\[$bit\]] QN] $anchor(flag_cause_read)]
}

set patched_d {}
for {set bit 0} {$bit < 25} {incr bit} {
  set flop [register u_core_registers/ack_rdata\[$bit\]]
  set boundary(flag_cause_read,rdata_next_old\[$bit\]) [pin_net $flop D]
  set boundary(flag_cause_read,rdata_next\[$bit\]) [new_net u_core_registers/eco1_rdata_next_$bit]
  lappend patched_d [list $flop $boundary(flag_cause_read,rdata_next\[$bit\])]
}
set flop [register u_core_registers/ack_error]
set boundary(flag_cause_read,error_next_old) [pin_net $flop D]
set boundary(flag_cause_read,error_next) [new_net u_core_registers/eco1_error_next]
lappend patched_d [list $flop $boundary(flag_cause_read,error_next)]

for {set bit 0} {$bit < 25} {incr bit} {
  set net [new_net u_health/eco1_flag_cause_n_$bit]
  set boundary(flag_cause_health,flag_cause_n\[$bit\]) $net
  set boundary(flag_cause_read,flag_cause_n\[$bit\]) $net
}

# CLOCK
# The new flops get one leaf buffer of their own. It hangs on the branch that drives the compare stage's leaf
# buffers, and that branch must see no clock gate up to the register tree's root.
set leaf [driver [pin_net [register u_health/compare_valid] CLK]]
set branch [pin_net $leaf A]
set upstream $branch
while {[$upstream getName] ne "core_clk_m_regs"} {
  set source [driver $upstream]
  if {$source eq "" || ![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
    fail "branch [$branch getName] reaches [$upstream getName] through [expr {$source eq "" ? "a port" : [[$source getMaster] getName]}]"
  }
  set upstream [pin_net $source A]
}
set leaf_buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_eco1_leaf_core_clk_m_regs]
set leaf_net [odb::dbNet_create $block clknet_eco1_leaf_core_clk_m_regs]
$leaf_net setSigType CLOCK
[$leaf_buffer findITerm A] connect $branch
[$leaf_buffer findITerm Y] connect $leaf_net
set boundary(flag_cause_health,clk) $leaf_net

# CELLS
# Flops become the block's scan flop (SDFH, with D, CLK and QN as DFFHQN has them); the other cells take their
# module's instance prefix and a number.
set ::pinned [dict create]
set added {}
set flops {}
set inner [dict create]
set count 0
foreach {module file} [list flag_cause_health $::env(ECO_HEALTH_CELLS) flag_cause_read $::env(ECO_READ_CELLS)] {
  set prefix $prefix_of($module)
  set handle [open $file]
  set entries [split [string trim [read $handle]] "\n"]
  close $handle
  foreach entry $entries {
    lassign $entry name master pins
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      if {![regexp {^([a-z_]+)\[([0-9]+)\](\$_[A-Z0-9_]+_)$} $name -> register bit suffix]} {
        fail "flop $name of $module is not named after a register bit"
      }
      set inst [odb::dbInst_create $block [master SDFHx${drive}_ASAP7_75t_$flavour] \
        "$prefix/$register\\\[$bit\\\]$suffix"]
      lappend flops $inst
    } else {
      set inst [odb::dbInst_create $block [master $master] $prefix/eco1_[incr count]]
    }
    if {$inst eq "NULL"} {
      fail "cell $name of $module ($master) not created"
    }
    dict set ::module_of [$inst getName] $module
    lappend added $inst
    foreach {pin net_name} $pins {
      if {[string match port:* $net_name]} {
        set key $module,[string range $net_name 5 end]
        if {![info exists boundary($key)]} {
          fail "no net for patch port $key"
        }
        set net $boundary($key)
      } else {
        if {![dict exists $inner $module,$net_name]} {
          dict set inner $module,$net_name [new_net $prefix/eco1_net_[string range $net_name 1 end]]
        }
        set net [dict get $inner $module,$net_name]
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        fail "$master has no pin $pin"
      }
      $iterm connect $net
    }
  }
}

foreach entry $patched_d {
  lassign $entry flop net
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $net
}

# SCAN ENABLE
# The new flops take their scan enable from the scan enable net of the scan flop nearest the compare stage, through
# the buffers below.
set pick ""
foreach inst $start_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set cost [distance [center $inst] $anchor(flag_cause_health)]
    if {$pick eq "" || $cost < [lindex $pick 0]} {
      set pick [list $cost $inst]
    }
  }
}
set scan_enable [pin_net [lindex $pick 1] SE]
foreach inst $flops {
  [$inst findITerm SE] connect $scan_enable
}

proc patch_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $::module_of [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The patch's inputs from the release's nets, by module and port
set inputs [lsearch -all -inline -not -regexp [lsort [array names boundary]] {,(clk|flag_cause_n|rdata_next|error_next)}]

# REPEATERS
# A patch input whose source lies more than 50 um from its module's stage (the alive flags, from read control)
# gets a buffer beside that source, so the source's own net gains one short load and the long wire has a driver.
set repeaters {}
foreach key $inputs {
  set net $boundary($key)
  set source [driver $net]
  set module [lindex [split $key ,] 0]
  if {$source eq "" || [distance [center $source] $anchor($module)] <= 50 * $dbu} {
    continue
  }
  set repeater [insert_buffer BUFx4f_ASAP7_75t_L $prefix_of($module)/eco1_repeater_[llength $repeaters] $net \
    [patch_loads $net]]
  set output [pin_net $repeater Y]
  dict set ::module_of [$repeater getName] $module
  dict set ::pinned [$repeater getName] [center $source]
  lappend added $repeater
  lappend repeaters $repeater
  line [format "repeat   %s from %s, %.1f um from the stage" [lindex [split $key ,] 1] [plain [$source getName]] \
    [expr {[distance [center $source] $anchor($module)] / double($dbu)}]]
  set boundary($key) $output
  dict set inner repeater,[llength $repeaters] $output
}

# FANOUT
# Synthesis left the patch's enables, the reset and the scan enable with up to 45 loads on one pin. Loads of the
# patch beyond 8 on one net go to new buffers, at most 16 loads each, so that no net of the release gains more
# than a few loads. The nets are taken in name order, since the database's object handles change from run to run.
set buffers 0
set fanout_nets [dict create [$scan_enable getName] $scan_enable]
foreach net [concat [dict values $inner] [lmap key $inputs {set boundary($key)}]] {
  dict set fanout_nets [$net getName] $net
}
foreach name [lsort [dict keys $fanout_nets]] {
  set net [dict get $fanout_nets $name]
  set loads [patch_loads $net]
  if {[llength $loads] <= 8} {
    continue
  }
  set groups [expr {([llength $loads] + 15) / 16}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set group_loads [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set module [dict get $::module_of [[[lindex $group_loads 0] getInst] getName]]
    set buffer [insert_buffer BUFx4f_ASAP7_75t_L $prefix_of($module)/eco1_buffer_[incr buffers] $net $group_loads]
    dict set ::module_of [$buffer getName] $module
    lappend added $buffer
    dict set inner buffer,$buffers [pin_net $buffer Y]
  }
}

# Every new net has one driver and a load.
foreach net [concat [dict values $inner] [lmap {key net} [array get boundary] {set net}]] {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    fail "net [$net getName] has $drivers drivers and $loads loads"
  }
}
line [format "patch    %d cells added: %d flops, %d logic cells, %d repeaters, %d fanout buffers, 1 leaf buffer (%s on %s)" \
  [expr {[llength $added] + 1}] [llength $flops] [expr {[llength $added] - [llength $flops] - [llength $repeaters] - $buffers}] \
  [llength $repeaters] $buffers [[$leaf_buffer getMaster] getName] [$branch getName]]

# PLACEMENT
# The flops start together at the compare stage. Each logic cell starts at the mean of the pins it connects to,
# its own module's new cells included, settled over a few passes; nets of more than 16 pins (reset, the bus to the
# other module) pull nothing.
proc pull_points {inst positions} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      set name [$neighbour getName]
      if {[dict exists $positions $name]} {
        if {[dict get $::module_of $name] eq [dict get $::module_of [$inst getName]]} {
          lappend points [dict get $positions $name]
        }
      } else {
        lappend points [center $neighbour]
      }
    }
  }
  return $points
}

set positions [dict create]
foreach inst $added {
  if {[dict exists $::pinned [$inst getName]]} {
    dict set positions [$inst getName] [dict get $::pinned [$inst getName]]
  } else {
    dict set positions [$inst getName] $anchor([dict get $::module_of [$inst getName]])
  }
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    if {$inst in $flops || [dict exists $::pinned [$inst getName]]} {
      continue
    }
    set points [pull_points $inst $positions]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set positions [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $added {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
lassign [centroid $flops] x y
$leaf_buffer setLocation [expr {$x - [[$leaf_buffer getMaster] getWidth] / 2}] $y
$leaf_buffer setPlacementStatus PLACED
foreach inst $flops {
  [$inst findITerm CLK] connect $leaf_net
}

# SCAN
# The chain list holds each chain's ends and length, so the chains are walked back from their last flop: a flop's
# scan input comes from the previous flop's QN, through hold buffers where shift needed them. The new flops join
# the core chain whose neighbouring pair lies nearest them, between those two flops, in a nearest-neighbour order
# from the first.
proc scan_source {flop} {
  set net [pin_net $flop SI]
  while {1} {
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set master [[$source getMaster] getName]
    if {[string match SDFH* $master]} {
      return $source
    }
    if {![regexp {^(BUF|HB)} $master]} {
      fail "scan input of [plain [$flop getName]] comes from a $master"
    }
    set net [pin_net $source A]
  }
}

set chains {}
set handle [open $::env(ECO_CHAINS_IN)]
foreach text [split [string trim [read $handle]] "\n"] {
  if {![regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $text -> index clock length first last]} {
    fail "unparsed chain line: [string range $text 0 80]"
  }
  set order [list [$block findInst $last]]
  while {[lindex $order 0] ne [$block findInst $first]} {
    set source [scan_source [lindex $order 0]]
    if {$source eq "" || [llength $order] > $length} {
      fail "chain $index does not lead back from [plain $last] to [plain $first] in $length flops"
    }
    set order [linsert $order 0 $source]
  }
  if {[llength $order] != $length} {
    fail "chain $index holds [llength $order] flops, not $length"
  }
  lappend chains [list $index $clock $order]
}
close $handle

lassign [centroid $flops] cx cy
set best ""
foreach chain $chains {
  lassign $chain index clock order
  if {$clock ne "core_clk"} {
    continue
  }
  for {set position 1} {$position < [llength $order]} {incr position} {
    set previous [lindex $order [expr {$position - 1}]]
    set next [lindex $order $position]
    set cost [expr {[distance [center $previous] [list $cx $cy]] + [distance [center $next] [list $cx $cy]]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index $position $previous $next]
    }
  }
}
lassign $best cost chain_index position previous next

set order {}
set left $flops
set here [center $previous]
while {[llength $left] > 0} {
  set pick ""
  foreach inst $left {
    set cost [distance [center $inst] $here]
    if {$pick eq "" || $cost < [lindex $pick 0]} {
      set pick [list $cost $inst]
    }
  }
  set inst [lindex $pick 1]
  lappend order $inst
  set left [lsearch -all -inline -not -exact $left $inst]
  set here [center $inst]
}

# The chain enters the new leaf's flops from an old leaf through one hold cell, since shift hold between
# neighbours on different leaves had no margin in trial 2 (-1.9 ps at FF).
set hold_cell [insert_buffer HB1xp67_ASAP7_75t_R u_health/eco1_scan_hold [pin_net $next SI] [list [$next findITerm SI]]]
set scan_net [pin_net $hold_cell Y]
[$next findITerm SI] disconnect
foreach inst $order {
  [$inst findITerm SI] connect $scan_net
  set scan_net [pin_net $inst QN]
}
[$next findITerm SI] connect $scan_net
lassign [center [lindex $order 0]] x y
$hold_cell setLocation $x $y
$hold_cell setPlacementStatus PLACED
dict set positions [$hold_cell getName] [list $x $y]
lappend added $hold_cell

set handle [open $::env(ECO_CHAINS_OUT) w]
foreach chain $chains {
  lassign $chain index clock members
  set length [expr {[llength $members] + ($index == $chain_index ? [llength $order] : 0)}]
  puts $handle "chain $index $clock $length [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $handle
line [format "scan     %d flops into chain %d between %s and %s behind one hold cell, now %d flops" [llength $order] $chain_index \
  [plain [$previous getName]] [plain [$next getName]] [expr {[llength [lindex $chains $chain_index 2]] + [llength $order]}]]

# LEGALIZATION
# Start cells are locked, so only the new ones move; a new cell inside a fence joins it first.
set locked {}
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
adopt_into_fences
::detailed_placement_stock
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moves {}
dict set positions [$leaf_buffer getName] [centroid $flops]
foreach inst [concat $added [list $leaf_buffer]] {
  lassign [dict get $positions [$inst getName]] x y
  lappend moves [expr {[distance [center $inst] [list $x $y]] / double($dbu)}]
}
set box_x0 [tcl::mathfunc::min {*}[lmap inst $flops {lindex [center $inst] 0}]]
set box_x1 [tcl::mathfunc::max {*}[lmap inst $flops {lindex [center $inst] 0}]]
set box_y0 [tcl::mathfunc::min {*}[lmap inst $flops {lindex [center $inst] 1}]]
set box_y1 [tcl::mathfunc::max {*}[lmap inst $flops {lindex [center $inst] 1}]]
line [format "place    legalized %d cells, %.2f um from their start points on average, %.2f um at most; flops within x %.1f to %.1f, y %.1f to %.1f um" \
  [llength $moves] [expr {[tcl::mathfunc::double [expr [join $moves +]]] / [llength $moves]}] \
  [tcl::mathfunc::max {*}$moves] [expr {$box_x0 / double($dbu)}] [expr {$box_x1 / double($dbu)}] \
  [expr {$box_y0 / double($dbu)}] [expr {$box_y1 / double($dbu)}]]

foreach inst $start_cells {
  set name [$inst getName]
  if {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    fail "start cell [plain $name] moved or changed"
  }
}

# NETS ROUTED AGAIN
# The nets of every new cell and of the patched D pins lose their wires, and so do the signal nets of every cell
# within 2 um of a new one, since a new cell can take the only access point of a neighbour's pin (DRT-1231).
proc add_nets {nets_name inst {neighbour 0}} {
  upvar $nets_name nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$neighbour && ([$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16)} {
      continue
    }
    dict set nets [$net getName] $net
  }
}

set changed [concat $added [list $leaf_buffer] [lmap entry $patched_d {lindex $entry 0}] [list $next]]
set nets [dict create]
set boxes {}
foreach inst $changed {
  add_nets nets $inst
  lappend boxes [$inst getBBox]
}
set own [dict size $nets]
foreach inst $start_cells {
  set box [$inst getBBox]
  foreach changed_box $boxes {
    if {[$box xMax] >= [$changed_box xMin] - 2 * $dbu && [$box xMin] <= [$changed_box xMax] + 2 * $dbu &&
        [$box yMax] >= [$changed_box yMin] - 2 * $dbu && [$box yMin] <= [$changed_box yMax] + 2 * $dbu} {
      add_nets nets $inst 1
      break
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
line [format "route    %d nets routed again: %d of the patch and its pins, %d beside it" [dict size $nets] $own \
  [expr {[dict size $nets] - $own}]]

global_route -end_incremental
close $report
write_db $::env(ECO_OUTPUT)
