# SUPPLY CHECK
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# PLACED DATABASE
# The DEF goes to sign-off's early run, the netlist without taps to the equivalence check.
file mkdir $::env(FLOW_OUT)/place
write_def $::env(FLOW_OUT)/place/mysore_vlpi.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(FLOW_OUT)/place/mysore_vlpi.v
