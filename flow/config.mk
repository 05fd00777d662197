export DESIGN_NAME = mysore_vlpi
export PLATFORM    = asap7
export WORK_HOME   = build/flow/orfs

# The hooks write their reports under FLOW_OUT and read the mode constraints from SDC_DIR.
export FLOW_OUT    = build/flow
export SDC_DIR     = constraints

# NETLIST AND LIBRARIES
export SYNTH_NETLIST_FILES = build/flow/synth/mysore_vlpi.v
export SDC_FILE            = constraints/func.sdc
export ASAP7_USE_VT        = LVT SLVT
export CORNER              = WC

export SRAM_MASTERS    = fakeram_256x64 fakeram_256x128 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# Flops must keep a scan twin with the same output, and scan flops and clock gates come in by
# script only. The platform sets this list, so it is overridden.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DHL* DLL*

export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

# FLOORPLAN
# 53% utilization at 3:2 from the first synthesis with 16 queue entries (run synth-03). The core
# height is a multiple of 2.16 um, so that rows and the SRAMs' M4 pin tracks line up at the top
# of the core.
export DIE_AREA         = 0 0 232.146 155.52
export CORE_AREA        = 1.08 2.16 231.066 153.36
# The SRAMs of a column stand MACRO_STACK_GAP apart. Abutted, the upper one's lowest M4 pin lies
# 48 nm from the lower one's obstruction, where M4 needs 72 nm beside wide metal (run route-04),
# so the band is one gap deeper than the 84 um of two stacked SRAMs.
export MACRO_STACK_GAP  = 0.096
export MACRO_BAND_DEPTH = 84.096
export KEEPOUT_SIZE     = 25

export FOOTPRINT_TCL       = flow/pins.tcl
export POST_FLOORPLAN_TCL  = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export TAPCELL_TCL         = flow/tapcell.tcl
export PDN_TCL             = flow/pdn.tcl
export POST_PDN_TCL        = flow/supply_check.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.65
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/place_report.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
