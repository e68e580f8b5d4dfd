# FROZEN OUTLINE
# The die that 50% starting utilization at a 2:1 aspect gave the frozen netlist, with a 2 um margin rounded to the
# site and row grid. Release 1.0 is built in it.
export DIE_AREA              = 0 0 240.006 122.003
export CORE_AREA             = 2.052 2.16 237.978 119.88
export FLOORPLAN_UTILIZATION = 47 53

# REGIONS
export FENCE_FILL    = 0.6
export PLACE_DENSITY = 0.62

# RING RAMS
# Side by side at the west end of the centre band, pins east towards the health logic.
export RING_COLUMN = centre
export RING_ORIENT = MY

# POWER GRID
export PDN_LOWER_PITCH = 5.4
