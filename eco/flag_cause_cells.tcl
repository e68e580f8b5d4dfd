yosys -import

set libs $::env(PLATFORM_LIBS)
set liberty [list $libs/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz $libs/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $libs/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz $libs/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFHQx* ASYNC* DHL* DLL* *SRAM* }

# MAPPING
# Registers keep their names; release 1.0's synthesis maps every flop to DFFHQN, which the ECO then swaps for
# its scan twin as scan_swap.tcl does.
foreach top {flag_cause_health flag_cause_read} {
  design -reset
  foreach lib $liberty {
    read_liberty -lib $lib
  }
  read_verilog eco/flag_cause_cells.v
  hierarchy -top $top
  synth -top $top -flatten
  yosys rename -wire t:*DFF*
  dfflibmap -liberty [lindex $liberty end] {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
  opt_clean
  abc -D 941 {*}[concat {*}[lmap lib $liberty {list -liberty $lib}]] {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
  opt_clean -purge
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
  stat
  write_json $::env(PATCH_DIR)/$top.json
  write_verilog -noattr $::env(PATCH_DIR)/$top.v
}
