include = "signoff/spree_lhm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/spree_lhm/base/1_2_yosys.v"
odb = "build/flow/results/asap7/spree_lhm/base/6_final.odb"
gds = "build/flow/results/asap7/spree_lhm/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"
