source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

set corner $::env(HANDOFF_CORNER)
set view_dir $::env(HANDOFF_DIR)
set spef_file $view_dir/$::env(DESIGN_NAME)_$corner.spef

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
read_spef $spef_file

# CONSTRAINTS
read_sdc $::env(HANDOFF_SDC)

puts [format "handoff %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]

# TIMING MODEL
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
    $view_dir/$::env(DESIGN_NAME)_$corner.lib
