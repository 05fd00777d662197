source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
file mkdir $::env(FLOW_OUT)/route
write_def $::env(FLOW_OUT)/route/mysore_vlpi.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(FLOW_OUT)/route/mysore_vlpi.v
