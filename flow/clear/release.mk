# RELEASE 3.3 FOLDERS AND SETTINGS
# Read ahead of flow/flow.mk when GRADE=clear. Release 3.1's settings and spare stage hold
# throughout, on release 3.3's copy, into a build folder of its own.
S33_DIR         = build/clear
FLOW_DIR        = $(S33_DIR)/flow
SDC_DIR         = constraints/release-2.0
CONSTRAINTS     = constraints/common.sdc $(wildcard constraints/release-2.0/*.sdc)
FLOW_CONFIG     = flow/clear/config.mk
ROUTE_CONFIG    = flow/clear/config_route.mk
HANDOFF_CONFIG  = flow/clear/config_handoff.mk
FLOORPLAN_CONFIG = flow/clear/floorplan.mk
FLOW_SETTINGS   = flow/config.mk flow/compact/settings.mk flow/compact/config.mk flow/compact/pins.tcl views/mysore_vlpi.lef \
                  flow/clear/settings.mk flow/clear/config.mk flow/spare/place_hook.tcl flow/spare/spare_cells.tcl
ROUTE_SETTINGS  = flow/config_route.mk flow/compact/config_route.mk flow/clear/config_route.mk
RTL_LIST        = $(S33_DIR)/rtl/files.f
HANDOFF_DIR     = $(S33_DIR)/handoff
SIM_DIR         = $(S33_DIR)/sim
TARGETS_DIR     = $(S33_DIR)/targets
IR_RUN          = build/signoff/mysore_vlpi_clear
XCHECK_RTL      = $(S33_DIR)/rtl
XCHECK_TB       = $(S33_DIR)/tb
HIT_RTL_LIST    = $(RTL_LIST)
# Release 3.2's bad case of the event pipeline still applies to release 3.3's copy.
HIT_CASE        = tests/cases/hit_latency/late_virq_3.2.patch

# THROUGHPUT
RATES_RTL       = $(S33_DIR)/rtl
RATES_TB        = $(S33_DIR)/tb

include flow/1g/synth.mk

# BUMP FEEDS
# Release 3.0's twelve sites, refused first with a pad over the keep-out.
POWER_TOML      = signoff/mysore_vlpi_clear.power.toml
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
CONFIG          = signoff/mysore_vlpi_clear.toml
EARLY_OUT       = build/signoff/clear_early

# PICTURES
PICTURE_DOC     = doc/layout_3.3.png
IR_MAP          = doc/ir_map_3.3.png

# The picture marks each spare group at its flop.
export MARK_CELLS = $(FLOW_DIR)/route/spare_marks.txt
picture: $(MARK_CELLS)
$(MARK_CELLS): $(FLOW_DIR)/route/mysore_vlpi.def
	awk '$$1 ~ /^spare_.*_flop$$/ { print $$1 }' $(FLOW_DIR)/place/spare_list.txt > $@
	test -s $@
