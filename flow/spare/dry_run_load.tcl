source $::env(SCRIPTS_DIR)/util.tcl
source flow/spare/dry_run_read.tcl

# Written before any extraction, so that the GDS streamed from this DEF is the database.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(DRY_RUN_DIR)/mysore_vlpi.v
