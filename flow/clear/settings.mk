# RELEASE 3.3: RELEASE 3.2 WITH RESIDENT CLEARS MERGED
# Release 3.1's floorplan and spare stage on the netlist of release 3.2's copy with the patches of
# release 3.3, in a build folder of its own.
export WORK_HOME           = build/clear/flow/orfs
export FLOW_OUT            = build/clear/flow
export SYNTH_NETLIST_FILES = build/clear/flow/synth/mysore_vlpi.v

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = flow/spare/place_hook.tcl
