# RELEASE 3.0 FOLDERS AND SETTINGS
# Read ahead of flow/flow.mk when GRADE=compact, so that the stages run again for the compact
# outline on release 2.0's patched copy, into a build folder of their own.
C3_DIR          = build/compact
FLOW_DIR        = $(C3_DIR)/flow
SDC_DIR         = constraints/release-2.0
CONSTRAINTS     = constraints/common.sdc $(wildcard constraints/release-2.0/*.sdc)
FLOW_CONFIG     = flow/compact/config.mk
ROUTE_CONFIG    = flow/compact/config_route.mk
HANDOFF_CONFIG  = flow/compact/config_handoff.mk
FLOORPLAN_CONFIG = flow/compact/config.mk
FLOW_SETTINGS   = flow/config.mk flow/compact/settings.mk flow/compact/config.mk flow/compact/pins.tcl views/mysore_vlpi.lef
ROUTE_SETTINGS  = flow/config_route.mk flow/compact/config_route.mk
RTL_LIST        = $(C3_DIR)/rtl/files.f
HANDOFF_DIR     = $(C3_DIR)/handoff
SIM_DIR         = $(C3_DIR)/sim
TARGETS_DIR     = $(C3_DIR)/targets
IR_RUN          = build/signoff/mysore_vlpi_compact
XCHECK_RTL      = $(C3_DIR)/rtl
XCHECK_TB       = $(C3_DIR)/tb
HIT_RTL_LIST    = $(RTL_LIST)

include flow/1g/synth.mk

# BUMP FEEDS
# Twelve sites, none over the keep-out. The generator must first refuse a keep-out with a pad
# over it, made from this layout by moving its blockage under the site at (175, 125).
POWER_TOML      = signoff/mysore_vlpi_compact.power.toml
POWER_ARGS      = --monitor-outside
POWER_CASE      = $(FLOW_DIR)/place/pad_over_keepout.def
POWER_CASE_SAYS = 1 bump pads reach over the keep-out .* none expected

$(POWER_CASE): $(FLOW_DIR)/place/checked
	sed '/^BLOCKAGES/,/^END BLOCKAGES/s/( 189164 119720 ) ( 214164 144720 )/( 164164 109720 ) ( 189164 134720 )/' \
	    $(PLACED_DEF) > $@
	grep -q "( 164164 109720 ) ( 189164 134720 )" $@

# VIEWS
# The abstract must show the keep-out free on every layer.
VIEWS_ARGS      = --keepout-free

# TARGETS
TARGETS_ARGS    = --port-offset-ps 50 --clock-slew-ps 60

# SIGN-OFF
CONFIG          = signoff/mysore_vlpi_compact.toml
EARLY_OUT       = build/signoff/compact_early

# PICTURES
# The newest release's pictures are doc/layout.png and doc/ir_map.png.
PICTURE_DOC     = doc/layout_3.0.png
IR_MAP          = doc/ir_map_3.0.png
