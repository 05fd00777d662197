# RELEASE 3.4: RELEASE 3.3 WITH ITS PENDING BANKS SERVED APART
# Release 3.1's floorplan and spare stage on the netlist of release 3.3's copy with the patches of
# release 3.4, in a build folder of its own.
export WORK_HOME           = build/banks/flow/orfs
export FLOW_OUT            = build/banks/flow
export SYNTH_NETLIST_FILES = build/banks/flow/synth/mysore_vlpi.v

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = flow/spare/place_hook.tcl
