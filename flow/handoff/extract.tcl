read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance. The flow sets the platform's values on them in the database,
# and the extraction needs them there.
set tech [[ord::get_db] getTech]
foreach name {V1 V2 V3 V4 V5 V6 V7 V8} {
  if {[[$tech findLayer $name] getResistance] <= 0} {
    puts "FAIL: cut layer $name has no resistance for the extraction"
    exit 1
  }
}

# ASAP7's extraction rules hold one process corner, which serves SS, TT and FF alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF_OUT)
file delete [$block getName].totCap
puts "wrote     $::env(HANDOFF_SPEF_OUT)"
