# FLOORPLAN CHECK
# The placed figure for release 3.4's netlist, derived as release 3.0's 66.6% was: its cells take
# 9,869 um2 after synthesis against the plan's 8,095, which adds 6.0 points over the 29,765 um2 core.
include flow/banks/config.mk
export PLACED_UTILIZATION = 72.6
