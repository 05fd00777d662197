# RELEASE 2.0 FOLDERS AND SETTINGS
# Read ahead of flow/flow.mk when GRADE=1g, so that the stages of release 1.0 run again for the
# 1.0 ns grade on the patched copy of the RTL, into a build folder of their own.
G1_DIR          = build/1g
FLOW_DIR        = $(G1_DIR)/flow
SDC_DIR         = constraints/release-2.0
CONSTRAINTS     = constraints/common.sdc $(wildcard constraints/release-2.0/*.sdc)
FLOW_CONFIG     = flow/1g/config.mk
ROUTE_CONFIG    = flow/1g/config_route.mk
HANDOFF_CONFIG  = flow/1g/config_handoff.mk
FLOW_SETTINGS   = flow/config.mk flow/1g/settings.mk flow/1g/config.mk flow/1g/pins.tcl views/mysore_vlpi.lef
ROUTE_SETTINGS  = flow/config_route.mk flow/1g/config_route.mk
RTL_LIST        = $(G1_DIR)/rtl/files.f
HANDOFF_DIR     = $(G1_DIR)/handoff
SIM_DIR         = $(G1_DIR)/sim
TARGETS_DIR     = $(G1_DIR)/targets
IR_RUN          = build/signoff/mysore_vlpi_1g
XCHECK_RTL      = $(G1_DIR)/rtl
XCHECK_TB       = $(G1_DIR)/tb
HIT_RTL_LIST    = $(RTL_LIST)

include flow/1g/synth.mk

# TARGETS
# Port registers within 5% of the 1.0 ns period of the mean arrival, and the clock slew limit read
# at the worst corner.
TARGETS_ARGS    = --port-offset-ps 50 --clock-slew-ps 60

# SIGN-OFF
CONFIG          = signoff/mysore_vlpi_1g.toml
EARLY_OUT       = build/signoff/1g_early

# PICTURES
# The newest release's layout is doc/layout.png.
PICTURE_DOC     = doc/layout_2.0.png
