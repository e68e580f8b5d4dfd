include = ["signoff/spree_lhm_eco1.limits.toml", "signoff/spree_lhm_design.toml"]
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/flow/results/asap7/spree_lhm/base/1_2_yosys.v"
odb = "build/eco1/flow/results/asap7/spree_lhm/base/6_final.odb"
gds = "build/eco1/flow/results/asap7/spree_lhm/base/6_final.gds"

# FROZEN OUTLINE
# Release 1.2 is laid out afresh, so only what the integrator builds on is held: the ports, the pins and their
# order and the outline of release 1.0's floorplan, as make builds it from release 1.0's sources.
[frozen]
start = "build/flow/results/asap7/spree_lhm/base/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
