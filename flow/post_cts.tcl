# PORT BUDGETS ON THE BUILT TREE
# Port delays count from the mean arrival at the registers, which exists only once the tree is built,
# so the constraints are read again before any timing repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

repair_timing_helper
detailed_placement
