# The stages from the clock tree on read these settings on top of config.mk, so that the
# stages before them keep their inputs and stamps.
include flow/config.mk

# CORNERS
# Setup is repaired at the slow corner and hold at both. The SRAMs have one typical view, which
# goes into each corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CLOCK TREE
# Port budgets follow the tree, so timing is repaired in the hook, after the SDC is read again.
export FLOW_SDC               = constraints/func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/cts_setup.tcl
export POST_CTS_TCL           = flow/cts_repair.tcl
# The tree takes SLVT buffers, for 40 ps less insertion delay than LVT. A sink slew limit of 55 ps
# gives smaller leaf clusters and took 10 ps off the latest arrival at the tree stage (run cts-03).
export CTS_BUFFER             = BUFx12_ASAP7_75t_SL
export CTS_ARGS               = -buf_list $(CTS_BUFFER) -root_buf $(CTS_BUFFER) -max_skew 40 -apply_ndr none \
                                -max_sink_slew 55
export CLOCK_GATE_CELL        = ICGx2_ASAP7_75t_SL
export SETUP_SLACK_MARGIN     = 10
# Sign-off has read fast-corner hold at most 1 ps below the flow's final figure (1.0 ps on
# route-08, 0.2 ps on route-09 and scan-03), so the flow keeps twice that gap in hand on top of
# the hold uncertainty. The stock flow drops HOLD_SLACK_MARGIN before detailed routing, so the
# routed repair reads HOLD_MARGIN_PS.
export HOLD_MARGIN_PS         = 2
export HOLD_SLACK_MARGIN      = $(HOLD_MARGIN_PS)
# Every port meets a buffer first, so later repairs keep the buffers they find, as the one after
# the tree does (flow/cts_repair.tcl).
export SKIP_BUFFER_REMOVAL    = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL  = flow/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = flow/route_report.tcl
# Detailed routing starts only with setup at the slow corner and hold at both within these.
export ROUTE_SETUP_LIMIT_PS  = -25
export ROUTE_HOLD_LIMIT_PS   = -5

# DETAILED ROUTE AND FINISH
export DETAILED_ROUTE_END_ITERATION = 64
export POST_DETAIL_ROUTE_TCL        = tools/route_repair.tcl
export SKIP_REPORT_METRICS          = 1
