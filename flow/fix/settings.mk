# RELEASE 3.2: RELEASE 3.1 WITH THE FUNCTION MENDED
# Release 3.1's floorplan and spare stage on the netlist of the patched copy, in a build folder of
# its own.
export WORK_HOME           = build/fix/flow/orfs
export FLOW_OUT            = build/fix/flow
export SYNTH_NETLIST_FILES = build/fix/flow/synth/mysore_vlpi.v

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = flow/spare/place_hook.tcl
