source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
