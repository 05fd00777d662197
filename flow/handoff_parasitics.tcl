source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner's file holds the same wires.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$::env(HANDOFF_CORNER).spef
