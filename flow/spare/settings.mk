# RELEASE 3.1: RELEASE 3.0 WITH SPARE CELLS
# Release 3.0's netlist, constraints and floorplan, with spare groups placed after global
# placement, ahead of the scan stitch. The groups are derived in the specification, section
# Release 3.1.
export WORK_HOME           = build/spare/flow/orfs
export FLOW_OUT            = build/spare/flow
export SYNTH_NETLIST_FILES = build/spare/flow/synth/mysore_vlpi.v

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = flow/spare/place_hook.tcl
