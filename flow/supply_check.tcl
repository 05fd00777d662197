# SUPPLY CHECK
# Every placed cell and every SRAM supply pin must reach the grid, or the flow stops here.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# FLOORPLAN DATABASE
file mkdir $::env(FLOW_OUT)/floorplan
write_def $::env(FLOW_OUT)/floorplan/mysore_vlpi.def
