# COMPACT OUTLINE
# Release 1.0's core of 27,773 um2 at 65% starting utilization instead of 50%: 21,376 um2 at 2:1, with the same
# margins as the frozen outline. Release 1.1 is built in it.
export DIE_AREA              = 0 0 210.816 107.693
export CORE_AREA             = 2.052 2.16 208.764 105.57
export FLOORPLAN_UTILIZATION = 62 68

# REGIONS
# Fences at 70% keep the lane band about 70 um high, which leaves a centre band of 33 um.
export FENCE_FILL    = 0.7
export PLACE_DENSITY = 0.72

# RING RAMS
# The centre band is too low for a ring RAM (42 um), so both stand side by side in the east column, under the
# pass-through bus, in R0 so that their pins face west towards the health logic. The macros block M1 to M4 only.
export RING_COLUMN = east
export RING_ORIENT = R0

# POWER GRID
# The same power in 77% of the area: the M5 and M6 straps close up from 5.4 to 4.32 um, which cuts the rail drop
# between straps by about a third.
export PDN_LOWER_PITCH = 4.32
