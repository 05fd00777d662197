# RELEASE 2.0 AT 1.0 NS
# Outline, pins, SRAM placement and grid stay release 1.0's. Only the folders and the constraints
# of the grade change here, on top of the settings of each stage.
export WORK_HOME           = build/1g/flow/orfs
export FLOW_OUT            = build/1g/flow
export SDC_DIR             = constraints/release-2.0
export SYNTH_NETLIST_FILES = build/1g/flow/synth/mysore_vlpi.v
export SDC_FILE            = constraints/release-2.0/func.sdc

# The repairs and the views take RVT as well.
export ASAP7_USE_VT        = LVT SLVT RVT

# FLOORPLAN
# Every signal pin where release 1.0's committed abstract has it.
export FOOTPRINT_TCL = flow/1g/pins.tcl
