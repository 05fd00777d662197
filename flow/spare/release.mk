# RELEASE 3.1 FOLDERS AND SETTINGS
# Read ahead of flow/flow.mk when GRADE=spare. Release 3.0's settings hold throughout, with the
# spare stage added after global placement, into a build folder of its own.
S31_DIR         = build/spare
FLOW_DIR        = $(S31_DIR)/flow
SDC_DIR         = constraints/release-2.0
CONSTRAINTS     = constraints/common.sdc $(wildcard constraints/release-2.0/*.sdc)
FLOW_CONFIG     = flow/spare/config.mk
ROUTE_CONFIG    = flow/spare/config_route.mk
HANDOFF_CONFIG  = flow/spare/config_handoff.mk
FLOORPLAN_CONFIG = flow/spare/config.mk
FLOW_SETTINGS   = flow/config.mk flow/compact/settings.mk flow/compact/config.mk flow/compact/pins.tcl views/mysore_vlpi.lef \
                  flow/spare/settings.mk flow/spare/config.mk flow/spare/place_hook.tcl flow/spare/spare_cells.tcl
ROUTE_SETTINGS  = flow/config_route.mk flow/compact/config_route.mk flow/spare/config_route.mk
RTL_LIST        = $(S31_DIR)/rtl/files.f
HANDOFF_DIR     = $(S31_DIR)/handoff
SIM_DIR         = $(S31_DIR)/sim
TARGETS_DIR     = $(S31_DIR)/targets
IR_RUN          = build/signoff/mysore_vlpi_spare
XCHECK_RTL      = $(S31_DIR)/rtl
XCHECK_TB       = $(S31_DIR)/tb
HIT_RTL_LIST    = $(RTL_LIST)

include flow/1g/synth.mk

# BUMP FEEDS
# Release 3.0's twelve sites, refused first with a pad over the keep-out as for release 3.0.
POWER_TOML      = signoff/mysore_vlpi_spare.power.toml
POWER_ARGS      = --monitor-outside
POWER_CASE      = $(FLOW_DIR)/place/pad_over_keepout.def
POWER_CASE_SAYS = 1 bump pads reach over the keep-out .* none expected

$(POWER_CASE): $(FLOW_DIR)/place/checked
	sed '/^BLOCKAGES/,/^END BLOCKAGES/s/( 189164 119720 ) ( 214164 144720 )/( 164164 109720 ) ( 189164 134720 )/' \
	    $(PLACED_DEF) > $@
	grep -q "( 164164 109720 ) ( 189164 134720 )" $@

# VIEWS
VIEWS_ARGS      = --keepout-free

# TARGETS
TARGETS_ARGS    = --port-offset-ps 50 --clock-slew-ps 60

# SIGN-OFF
CONFIG          = signoff/mysore_vlpi_spare.toml
EARLY_OUT       = build/signoff/spare_early

# PICTURES
# The newest release's pictures are doc/layout.png and doc/ir_map.png.
PICTURE_DOC     = doc/layout_3.1.png
IR_MAP          = doc/ir_map_3.1.png

# The picture marks each spare group at its flop.
export MARK_CELLS = $(FLOW_DIR)/route/spare_marks.txt
picture: $(MARK_CELLS)
$(MARK_CELLS): $(FLOW_DIR)/route/mysore_vlpi.def
	awk '$$1 ~ /^spare_.*_flop$$/ { print $$1 }' $(FLOW_DIR)/place/spare_list.txt > $@
	test -s $@
