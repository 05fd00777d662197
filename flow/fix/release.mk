# RELEASE 3.2 FOLDERS AND SETTINGS
# Read ahead of flow/flow.mk when GRADE=fix. Release 3.1's settings and spare stage hold
# throughout, on the patched copy, into a build folder of its own.
S32_DIR         = build/fix
FLOW_DIR        = $(S32_DIR)/flow
SDC_DIR         = constraints/release-2.0
CONSTRAINTS     = constraints/common.sdc $(wildcard constraints/release-2.0/*.sdc)
FLOW_CONFIG     = flow/fix/config.mk
ROUTE_CONFIG    = flow/fix/config_route.mk
HANDOFF_CONFIG  = flow/fix/config_handoff.mk
FLOORPLAN_CONFIG = flow/fix/config.mk
FLOW_SETTINGS   = flow/config.mk flow/compact/settings.mk flow/compact/config.mk flow/compact/pins.tcl views/mysore_vlpi.lef \
                  flow/fix/settings.mk flow/fix/config.mk flow/spare/place_hook.tcl flow/spare/spare_cells.tcl
ROUTE_SETTINGS  = flow/config_route.mk flow/compact/config_route.mk flow/fix/config_route.mk
RTL_LIST        = $(S32_DIR)/rtl/files.f
HANDOFF_DIR     = $(S32_DIR)/handoff
SIM_DIR         = $(S32_DIR)/sim
TARGETS_DIR     = $(S32_DIR)/targets
IR_RUN          = build/signoff/mysore_vlpi_fix
XCHECK_RTL      = $(S32_DIR)/rtl
XCHECK_TB       = $(S32_DIR)/tb
HIT_RTL_LIST    = $(RTL_LIST)
# The hit latency bad case, written against the mended event pipeline.
HIT_CASE        = tests/cases/hit_latency/late_virq_3.2.patch

# THROUGHPUT
# The bench's rates at 16, 32 and 48 queue entries on the patched copy, its resident figure with
# the clear streams.
RATES_RTL       = $(S32_DIR)/rtl
RATES_TB        = $(S32_DIR)/tb

include flow/1g/synth.mk

# BUMP FEEDS
# Release 3.0's twelve sites, refused first with a pad over the keep-out.
POWER_TOML      = signoff/mysore_vlpi_fix.power.toml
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
CONFIG          = signoff/mysore_vlpi_fix.toml
EARLY_OUT       = build/signoff/fix_early

# PICTURES
# The newest release's pictures are doc/layout.png and doc/ir_map.png.
PICTURE_DOC     = doc/layout_3.2.png
IR_MAP          = doc/ir_map_3.2.png

# The picture marks each spare group at its flop.
export MARK_CELLS = $(FLOW_DIR)/route/spare_marks.txt
picture: $(MARK_CELLS)
$(MARK_CELLS): $(FLOW_DIR)/route/mysore_vlpi.def
	awk '$$1 ~ /^spare_.*_flop$$/ { print $$1 }' $(FLOW_DIR)/place/spare_list.txt > $@
	test -s $@
