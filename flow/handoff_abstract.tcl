source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

set view_dir $::env(HANDOFF_DIR)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef

# NETLIST
# Taps, fillers and decaps have no logic pins and stay in the GDS only.
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $view_dir/$::env(DESIGN_NAME).v
