# FLOORPLAN CHECK
# The placed figure for release 3.3's netlist, derived as release 3.0's 66.6% was: its cells take
# 8,558 um2 after synthesis against the plan's 8,095, which adds 1.6 points over the 29,765 um2 core.
include flow/clear/config.mk
export PLACED_UTILIZATION = 68.2
