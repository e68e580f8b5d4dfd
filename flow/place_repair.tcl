# SETUP REPAIR
# The stock placement stage only repairs slew and load; the worst setup paths are repaired here, before
# legalization, so the detailed placement sees the final cell sizes.
repair_timing -setup -skip_last_gasp -repair_tns 10 -verbose

# The port buffers were held at their sizes for the repairs above (hold_port_buffers.tcl).
source $::env(FLOW_SCRIPTS)/hold_port_buffers.tcl
release_port_buffer_sizes

# SUPPLY
# Buffers added since the power grid was built join the supply nets here.
global_connect

# FENCE MEMBERS
# Buffers from the repair belong to no fence. One inside a lane tile's fence finds no free site within the
# legalizer's reach, so it joins the fence first, as after the tree.
source $::env(FLOW_SCRIPTS)/fence_adopt.tcl
adopt_into_fences
