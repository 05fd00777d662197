# RELEASE 3.0 IN THE COMPACT OUTLINE
# Release 2.0's netlist and constraints at 1.0 ns in a 3:2 outline of 30,994 um2. The sizes are
# derived in the specification, section Release 3.0.
export WORK_HOME           = build/compact/flow/orfs
export FLOW_OUT            = build/compact/flow
export SDC_DIR             = constraints/release-2.0
export SYNTH_NETLIST_FILES = build/compact/flow/synth/mysore_vlpi.v
export SDC_FILE            = constraints/release-2.0/func.sdc
export ASAP7_USE_VT        = LVT SLVT RVT

# FLOORPLAN
# Release 1.0's margins around a core of 3,926 sites by 65 rows.
export DIE_AREA  = 0 0 214.164 144.72
export CORE_AREA = 1.08 2.16 213.084 142.56

# The channels of the band, west to east, in um. Channel C takes what rounding leaves, so that
# the band ends flush with the keep-out's halo.
export MACRO_CHANNEL_WIDTHS = V 6.588 A 21.384 B 22.248 C *

# The monitor's feed enters the keep-out from the north or east edge on any layer, so the block's
# M8 and M9 straps stay out of it as well.
export KEEPOUT_LAYERS = M1 M2 M3 M4 M5 M6 M7 M8 M9

# Signal pins in release 1.0's order along each edge, placed again on the new edges.
export FOOTPRINT_TCL = flow/compact/pins.tcl
export PIN_ORDER_REFERENCE = views/mysore_vlpi.lef

# FLOORPLAN CHECK
# Cells and SRAM outlines over the core at placement, and the quadrant's slot.
export PLACED_UTILIZATION = 66.6
export UTILIZATION_TOLERANCE = 2
export SLOT_SIZE          = 214.2 144.8
