# RELEASE 3.4 FOLDERS AND SETTINGS
# Read ahead of flow/flow.mk when GRADE=banks. Release 3.1's settings and spare stage hold
# throughout, on release 3.4's copy, into a build folder of its own.
S34_DIR         = build/banks
FLOW_DIR        = $(S34_DIR)/flow
SDC_DIR         = constraints/release-2.0
CONSTRAINTS     = constraints/common.sdc $(wildcard constraints/release-2.0/*.sdc)
FLOW_CONFIG     = flow/banks/config.mk
ROUTE_CONFIG    = flow/banks/config_route.mk
HANDOFF_CONFIG  = flow/banks/config_handoff.mk
FLOORPLAN_CONFIG = flow/banks/floorplan.mk
FLOW_SETTINGS   = flow/config.mk flow/compact/settings.mk flow/compact/config.mk flow/compact/pins.tcl views/mysore_vlpi.lef \
                  flow/banks/settings.mk flow/banks/config.mk flow/spare/place_hook.tcl flow/spare/spare_cells.tcl
ROUTE_SETTINGS  = flow/config_route.mk flow/compact/config_route.mk flow/banks/config_route.mk
RTL_LIST        = $(S34_DIR)/rtl/files.f
HANDOFF_DIR     = $(S34_DIR)/handoff
SIM_DIR         = $(S34_DIR)/sim
TARGETS_DIR     = $(S34_DIR)/targets
IR_RUN          = build/signoff/mysore_vlpi_banks
XCHECK_RTL      = $(S34_DIR)/rtl
XCHECK_TB       = $(S34_DIR)/tb
HIT_RTL_LIST    = $(RTL_LIST)
# Release 3.3's bad case of the event pipeline still applies to release 3.4's copy.
HIT_CASE        = tests/cases/hit_latency/late_virq_3.2.patch

# THROUGHPUT
RATES_RTL       = $(S34_DIR)/rtl
RATES_TB        = $(S34_DIR)/tb
# The bad case of the earlier releases patches the single head grant, which release 3.4 no longer
# has. This one takes one cycle in seven from every bank's grant: one in 63, as before, still
# reads 0.500 through the bench's steady-rate measure on release 3.4.
RATES_CASE      = tests/cases/throughput/lost_bank_cycle_3.4.patch
# The resident figure takes resident clears to random words of one bank, a listed miss at about
# 0.56 a cycle, so it is printed and not counted. The resident run itself still fails when any other
# of its streams falls below one a cycle.
RATES_LISTED    = --listed resident_events_per_cycle

include flow/1g/synth.mk

# BUMP FEEDS
# Release 3.0's twelve sites, refused first with a pad over the keep-out.
POWER_TOML      = signoff/mysore_vlpi_banks.power.toml
POWER_ARGS      = --monitor-outside
POWER_CASE      = $(FLOW_DIR)/place/pad_over_keepout.def
POWER_CASE_SAYS = 1 bump pads reach over the keep-out .* none expected

$(POWER_CASE): $(FLOW_DIR)/place/checked
	sed '/^BLOCKAGES/,/^END BLOCKAGES/s/( 189164 119720 ) ( 214164 144720 )/( 164164 109720 ) ( 189164 134720 )/' \
	    $(PLACED_DEF) > $@
	grep -q "( 164164 109720 ) ( 189164 134720 )" $@

# VIEWS
# The shift-mode timing models take the three west inputs below as 5.0 to 8.7 ps later to set up
# than the block's own timing does in the same session (specification, section Release 3.4). The
# check lets those arcs exceed the flat times by up to 10 ps and never fall below them.
VIEWS_ALLOWED   = 'shift:setup:its_evt_valid:10' 'shift:setup:its_evt_data[13]:10' 'shift:setup:its_evt_data[47]:10'
VIEWS_ARGS      = --keepout-free --pessimistic $(VIEWS_ALLOWED)

# The allowance must first refuse a slow model whose setup of its_evt_valid lies 5 ps further out.
VIEWS_ALLOWANCE_CASE = $(HANDOFF_DIR)/case/allowance
handoff: $(VIEWS_ALLOWANCE_CASE)/refused.txt
$(VIEWS_ALLOWANCE_CASE)/refused.txt: $(HANDOFF_DIR)/checked
	mkdir -p $(@D)
	awk '/^    pin\("its_evt_valid"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { setup = 1 } \
	    setup && !done && /values\("/ { match($$0, /[0-9]+(\.[0-9]+)?/); \
	    $$0 = substr($$0, 1, RSTART - 1) sprintf("%.2f", substr($$0, RSTART, RLENGTH) + 5) substr($$0, RSTART + RLENGTH); done = 1 } \
	    { print }' $(HANDOFF_DIR)/mysore_vlpi_shift_slow.lib > $(@D)/shift_slow.lib
	! cmp -s $(@D)/shift_slow.lib $(HANDOFF_DIR)/mysore_vlpi_shift_slow.lib
	$(CHECK_VIEWS) --mode shift --lef $(HANDOFF_DIR)/mysore_vlpi.lef \
	    --lib slow=$(@D)/shift_slow.lib $(filter-out slow=%,$(call mode_libs,shift)) --flat $(call mode_flat,shift) \
	    > $(@D)/check.txt; test $$? -eq 1 && grep -q "^MISS arcs shift slow: setup of its_evt_valid from clk (rise)" $(@D)/check.txt \
	    || { cat $(@D)/check.txt; echo "the view check passed a model beyond its allowance"; exit 1; }
	grep "^MISS arcs shift slow: setup of its_evt_valid" $(@D)/check.txt > $@

# TARGETS
TARGETS_ARGS    = --port-offset-ps 50 --clock-slew-ps 60

# SIGN-OFF
CONFIG          = signoff/mysore_vlpi_banks.toml
EARLY_OUT       = build/signoff/banks_early

# PICTURES
PICTURE_DOC     = doc/layout.png
IR_MAP          = doc/ir_map.png

# The picture marks each spare group at its flop.
export MARK_CELLS = $(FLOW_DIR)/route/spare_marks.txt
picture: $(MARK_CELLS)
$(MARK_CELLS): $(FLOW_DIR)/route/mysore_vlpi.def
	awk '$$1 ~ /^spare_.*_flop$$/ { print $$1 }' $(FLOW_DIR)/place/spare_list.txt > $@
	test -s $@
