read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
# The scan ties are the RVT flavour: the floorplan's tie repair splits every tie of the primary flavour to one
# a load, and these are meant to stay shared until the chains are stitched.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_port L

# FLOPS TO SWAP
# The reset synchronizers' first flops have an asynchronous reset and no scan twin, so only DFFHQN changes.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    lappend flops [list [$inst getName] $inst $drive $flavour]
  }
}
set flops [lsort -index 0 $flops]

# SWAP
# Scan inputs rest on tie cells, one for every 32 flops in name order, until the chains are stitched.
set count 0
foreach entry $flops {
  lassign $entry name inst drive flavour
  if {$count % 32 == 0} {
    set tie [odb::dbInst_create $block $tie_master scan_tie_[expr {$count / 32}]]
    set tie_net [odb::dbNet_create $block scan_tie_net_[expr {$count / 32}]]
    [$tie findITerm $tie_port] connect $tie_net
  }

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net

  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr count
}


utl::info FLW 901 "Scan swap: $count flops to SDFH, [expr {($count + 31) / 32}] tie cells."

write_db $::env(SCAN_ODB)
