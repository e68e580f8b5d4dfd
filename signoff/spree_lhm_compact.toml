include = ["signoff/spree_lhm_compact.limits.toml", "signoff/spree_lhm_design.toml"]
design = "design.json"

# The compact outline, built by make OUTLINE=compact. A trial run on an earlier stage: -D layout=4_cts
[vars]
layout = "6_final"

[files]
synth = "build/compact/flow/results/asap7/spree_lhm/base/1_2_yosys.v"
odb = "build/compact/flow/results/asap7/spree_lhm/base/$layout.odb"
gds = "build/compact/flow/results/asap7/spree_lhm/base/6_final.gds"
