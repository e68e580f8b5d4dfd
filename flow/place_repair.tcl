# SETUP REPAIR
# The stock placement stage only repairs slew and load; the worst setup paths are repaired here, before
# legalization, so the detailed placement sees the final cell sizes.
repair_timing -setup -skip_last_gasp -repair_tns 10 -verbose

# PORT BUFFERS
# The repairs above may have resized a held port buffer, which then no longer fits its slot: all of them are
# packed again at their final sizes (hold_port_buffers.tcl).
source $::env(FLOW_SCRIPTS)/hold_port_buffers.tcl
hold_port_buffers [port_buffer_entries]

# SUPPLY
# Buffers added since the power grid was built join the supply nets here.
global_connect

# FENCE MEMBERS
# Buffers from the repair belong to no fence. One inside a lane tile's fence finds no free site within the
# legalizer's reach, so it joins the fence first, as after the tree.
source $::env(FLOW_SCRIPTS)/fence_adopt.tcl
adopt_into_fences
