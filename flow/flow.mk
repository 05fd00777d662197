FLOW_DIR     ?= build/flow
STAMPS        = $(FLOW_DIR)/stamps
FLOW_THREADS ?= 8
PYTHON       ?= python3
ORFS_RESULTS  = $(FLOW_DIR)/orfs/results/asap7/mysore_vlpi/base

SYNTH_NETLIST = $(FLOW_DIR)/synth/mysore_vlpi.v
FLOORPLAN_DEF = $(FLOW_DIR)/floorplan/mysore_vlpi.def
PLACED_DEF    = $(FLOW_DIR)/place/mysore_vlpi.def
PLACED_NET    = $(FLOW_DIR)/place/mysore_vlpi.v
STITCH_LOG    = $(FLOW_DIR)/place/place.log
# The chain checks and the hand-off read the chain lengths from here; the ECO points them at its
# own stitch lines without touching the stamps that hash STITCH_LOG.
CHAIN_LOG    ?= $(STITCH_LOG)

RTL_LIST     ?= rtl/files.f
RTL_FILES     = $(RTL_LIST) $(shell cat $(RTL_LIST) 2>/dev/null)
# A speed grade sets these, and the settings files that its stamps hash, before this file is read.
SDC_DIR        ?= constraints
CONSTRAINTS    ?= $(wildcard constraints/*.sdc)
FLOW_CONFIG    ?= flow/config.mk
ROUTE_CONFIG   ?= flow/config_route.mk
HANDOFF_CONFIG ?= flow/config_handoff.mk
FLOW_SETTINGS  ?= flow/config.mk
ROUTE_SETTINGS ?= flow/config_route.mk
FLOORPLAN_TCL = flow/pins.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl \
                flow/supply_check.tcl flow/layer_rc.tcl
PLACE_TCL     = flow/scan_stitch.tcl flow/place_report.tcl flow/timing_check.tcl

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
       NUM_CORES=$(FLOW_THREADS) $(PNR_VARS)

# STAMPS
# A stage runs again only when the content of its inputs changes, not their dates, since a fresh
# clone has new ones. A stamp is rewritten only when the hash of the inputs and of the tools'
# versions changes. Each make writes its own temporary file, since CI runs several of them
# against one build folder.
define stamp
	@mkdir -p $(STAMPS) $(@D)
	@{ sha256sum $(1); { $(TOOL_VERSIONS); } 2>&1; } | sha256sum > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

.PHONY: synth floorplan place equiv check-floorplan FORCE
FORCE:

# OWN CHECKS ON BUILT FILES
# With BUILT_ONLY=1 an own check runs again on the files already built and remakes nothing before
# it. The fault items of the sign-off configuration call the checks so, because a planted fault
# changes a source or a built file, and make would remake the stages behind it in sign-off's copy.
built = $(if $(BUILT_ONLY),FORCE,$(1))

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) $(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(FLOW_DIR)/synth
	THREADS=$(FLOW_THREADS) $(SYNTH_ENV) $(SYNTH_RUN) $(RTL_LIST) $(SDC_DIR)/func.sdc $(FLOW_DIR)/synth > $(FLOW_DIR)/synth.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/synth.log; exit 1; }
	mv $(FLOW_DIR)/synth.log $(FLOW_DIR)/synth/synth.log
	cat $(FLOW_DIR)/synth/results.txt

# FLOORPLAN
# The netlist enters the stock flow as its synthesis result; the flow's stages then run in order.
floorplan: $(FLOORPLAN_DEF)

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(CONSTRAINTS) $(FLOW_SETTINGS) $(FLOORPLAN_TCL))

$(FLOORPLAN_DEF): $(STAMPS)/floorplan
	rm -rf $(FLOW_DIR)/orfs $(FLOW_DIR)/floorplan $(FLOW_DIR)/place
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC_DIR)/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -30 $(FLOW_DIR)/floorplan.log; exit 1; }
	mv $(FLOW_DIR)/floorplan.log $(FLOW_DIR)/floorplan/floorplan.log

# PLACEMENT
# Global placement, the scan stitch, repair and detailed placement, then the placed timing of
# both modes with the committed constraints.
place: $(FLOW_DIR)/place/checked

$(STAMPS)/place: $(FLOORPLAN_DEF) FORCE
	$(call stamp,$(FLOORPLAN_DEF) $(CONSTRAINTS) $(FLOW_SETTINGS) $(PLACE_TCL))

$(PLACED_DEF): $(STAMPS)/place
	rm -rf $(FLOW_DIR)/place
	$(ORFS) do-place > $(FLOW_DIR)/place.log 2>&1 || { tail -30 $(FLOW_DIR)/place.log; exit 1; }
	mv $(FLOW_DIR)/place.log $(FLOW_DIR)/place/place.log

$(FLOW_DIR)/place/checked: $(PLACED_DEF)
	rm -f $@
	for mode in func shift; do \
	    MODE=$$mode $(ORFS) run RUN_SCRIPT=flow/timing_check.tcl RUN_LOG_NAME_STEM=timing_$$mode \
	        > $(FLOW_DIR)/place/timing_$$mode.log 2>&1 || { tail -30 $(FLOW_DIR)/place/timing_$$mode.log; exit 1; }; \
	done
	cat $(FLOW_DIR)/place/timing_func.txt
	touch $@

# EQUIVALENCE
equiv: $(FLOW_DIR)/equivalence/passed

$(STAMPS)/equiv: $(FLOW_DIR)/place/checked FORCE
	$(call stamp,$(PLACED_NET) $(RTL_FILES) $(EQUIV_JOB))

$(FLOW_DIR)/equivalence/passed: $(STAMPS)/equiv
	$(EQUIV_RUN) $(FLOW_DIR)/equivalence $(PLACED_NET) $(FLOW_DIR)/synth/stages $(RTL_LIST)
	touch $@

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(FLOW_DIR)/check/passed

# The check must first be seen to fail on a known bad floorplan, and then pass on the design.
FLOORPLAN_CONFIG ?= flow/config.mk
FLOORPLAN_CASE = tests/cases/floorplan/turned_macro.def tests/cases/floorplan/wrong_layers.mk

$(STAMPS)/check-floorplan: $(FLOW_DIR)/place/checked FORCE
	$(call stamp,$(PLACED_DEF) $(FLOW_SETTINGS) scripts/check_floorplan.py $(FLOORPLAN_CASE))

$(FLOW_DIR)/check/passed: $(call built,$(STAMPS)/check-floorplan)
	mkdir -p $(@D)
	$(PYTHON) scripts/check_floorplan.py --def $(word 1,$(FLOORPLAN_CASE)) --config $(word 2,$(FLOORPLAN_CASE)) \
	    > $(@D)/bad_case.txt; test $$? -eq 1 || { cat $(@D)/bad_case.txt; echo "the check passed a bad floorplan"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config $(FLOORPLAN_CONFIG)
	touch $@

# BUMP FEEDS
# Sign-off's supply sources follow the die and the M9 straps of the placed design. The generator
# must first refuse a die on which no bump pad reaches over the keep-out, where it would have to
# guess the monitor's bump.
POWER_TOML      ?= signoff/mysore_vlpi.power.toml
POWER_CASE      ?= tests/cases/power/keepout_clear_of_pads.def
POWER_CASE_SAYS ?= 0 bump pads reach over the keep-out
POWER_ARGS      ?=

.PHONY: power-sources
power-sources: $(POWER_TOML)

$(POWER_TOML): $(FLOW_DIR)/place/checked scripts/power_sources.py $(POWER_CASE)
	$(PYTHON) scripts/power_sources.py --def $(POWER_CASE) --output $(FLOW_DIR)/place/power_case.toml $(POWER_ARGS) \
	    > $(FLOW_DIR)/place/power_case.txt 2>&1; \
	    test $$? -eq 1 && grep -q "$(POWER_CASE_SAYS)" $(FLOW_DIR)/place/power_case.txt \
	    || { cat $(FLOW_DIR)/place/power_case.txt; echo "the generator guessed the monitor's bump"; exit 1; }
	$(PYTHON) scripts/power_sources.py --def $(PLACED_DEF) --output $@ $(POWER_ARGS)

# DROP ESTIMATE
# The flow's own static drop at the bumps, for sizing the grid between sign-off runs.
.PHONY: drop-estimate
drop-estimate: $(POWER_TOML)
	POWER_SOURCES=$(POWER_TOML) $(ORFS) run RUN_SCRIPT=flow/drop_estimate.tcl RUN_LOG_NAME_STEM=drop_estimate > $(FLOW_DIR)/place/drop_estimate.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/place/drop_estimate.log; exit 1; }
	grep -h "Worstcase IR drop\|Percentage drop" $(FLOW_DIR)/place/drop_estimate.txt

# CLOCK TREE
# The stages from here on take flow/config_route.mk, which adds the slow and fast corners and
# their own hooks to the settings of the stages before.
ORFS_ROUTE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROUTE_CONFIG) \
             NUM_CORES=$(FLOW_THREADS) $(PNR_VARS)
CTS_TCL    = $(ROUTE_SETTINGS) flow/cts_setup.tcl flow/cts_repair.tcl flow/stage_timing.tcl \
             scripts/clock_report.tcl
ROUTE_TCL  = flow/route_setup.tcl flow/route_report.tcl tools/route_repair.tcl flow/write_routed.tcl
ROUTED_DEF = $(FLOW_DIR)/route/mysore_vlpi.def
ROUTED_GDS = $(FLOW_DIR)/route/mysore_vlpi.gds

# Timing of both modes at a stage: stage, database, parasitics.
define stage_timing
	for mode in func shift; do \
	    MODE=$$mode STAGE_DIR=$(FLOW_DIR)/$(1) STAGE_ODB=$(2) PARASITICS=$(3) \
	        $(ORFS_ROUTE) run RUN_SCRIPT=flow/stage_timing.tcl RUN_LOG_NAME_STEM=$(1)_timing_$$mode \
	        > $(FLOW_DIR)/$(1)/timing_$$mode.log 2>&1 || { tail -30 $(FLOW_DIR)/$(1)/timing_$$mode.log; exit 1; }; \
	done
	cat $(FLOW_DIR)/$(1)/timing_func.txt $(FLOW_DIR)/$(1)/timing_shift.txt
endef

.PHONY: cts route gds
cts: $(FLOW_DIR)/cts/checked

$(STAMPS)/cts: $(FLOW_DIR)/place/checked FORCE
	$(call stamp,$(PLACED_DEF) $(CONSTRAINTS) $(FLOW_SETTINGS) $(CTS_TCL))

$(FLOW_DIR)/cts/checked: $(STAMPS)/cts
	rm -rf $(FLOW_DIR)/cts $(FLOW_DIR)/route
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	mkdir -p $(FLOW_DIR)/cts
	$(ORFS_ROUTE) do-cts > $(FLOW_DIR)/cts/cts.log 2>&1 || { tail -30 $(FLOW_DIR)/cts/cts.log; exit 1; }
	$(call stage_timing,cts,4_cts.odb,placement)
	touch $@

# ROUTING
# Detailed routing starts only from a global route without overflow; route_report.tcl stops the
# stage otherwise.
route: $(ROUTED_DEF)

# The five worst setup and hold endpoints of each mode, and the paths of the specification's known
# risks, with where their time goes. Each corner is loaded in a session of its own, as sign-off
# loads them. Arguments: stage, database.
define worst_paths
	for mode in func shift; do \
	    for corner in slow fast; do \
	        MODE=$$mode STAGE_DIR=$(FLOW_DIR)/$(1) STAGE_ODB=$(2) $(ORFS_ROUTE) CORNERS=$$corner \
	            run RUN_SCRIPT=flow/worst_paths.tcl RUN_LOG_NAME_STEM=$(1)_paths_$${mode}_$$corner \
	            > $(FLOW_DIR)/$(1)/worst_paths_$${mode}_$$corner.log 2>&1 \
	            || { tail -30 $(FLOW_DIR)/$(1)/worst_paths_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	cat $(foreach part,func_slow func_fast shift_slow shift_fast,$(FLOW_DIR)/$(1)/worst_paths_$(part).txt) \
	    > $(FLOW_DIR)/$(1)/worst_paths.txt
endef

$(STAMPS)/route: $(FLOW_DIR)/cts/checked FORCE
	$(call stamp,$(FLOW_DIR)/cts/clock_repaired.txt $(CONSTRAINTS) $(FLOW_SETTINGS) $(CTS_TCL) $(ROUTE_TCL))

$(ROUTED_DEF): $(STAMPS)/route
	rm -rf $(FLOW_DIR)/route
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	mkdir -p $(FLOW_DIR)/route
	$(ORFS_ROUTE) do-grt > $(FLOW_DIR)/route/grt.log 2>&1 || { tail -30 $(FLOW_DIR)/route/grt.log; exit 1; }
	cat $(FLOW_DIR)/route/global_route.txt
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(FLOW_DIR)/route/route.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/route/route.log; exit 1; }
	$(call stage_timing,route,5_route.odb,extracted)
	$(call worst_paths,route,5_route.odb)
	$(ORFS_ROUTE) run RUN_SCRIPT=flow/write_routed.tcl RUN_LOG_NAME_STEM=write_routed > $(FLOW_DIR)/route/write.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/route/write.log; exit 1; }

# The report alone, again on the routed stage as it stands, for a changed report script.
.PHONY: worst-paths
worst-paths: $(ROUTED_DEF)
	$(call worst_paths,route,5_route.odb)

# HOLD CLASSES
# Hold-critical endpoints and hold cells by class at each stage, with the fast corner loaded alone:
# placed (ideal clocks), the tree before repair, the repaired tree and the routed layout.
HOLD_STAGES ?= place:3_place.odb tree:4_0_tree.odb cts:4_cts.odb route:5_route.odb

.PHONY: hold-classes
hold-classes:
	for entry in $(HOLD_STAGES); do \
	    stage=$${entry%%:*}; odb=$${entry#*:}; mkdir -p $(FLOW_DIR)/hold/$$stage; \
	    HOLD_STAGE=$$stage STAGE_ODB=$$odb STAGE_DIR=$(FLOW_DIR)/hold/$$stage $(ORFS_ROUTE) CORNERS=fast \
	        run RUN_SCRIPT=flow/hold_classes.tcl RUN_LOG_NAME_STEM=hold_$$stage \
	        > $(FLOW_DIR)/hold/$$stage/hold.log 2>&1 || { tail -30 $(FLOW_DIR)/hold/$$stage/hold.log; exit 1; }; \
	    cat $(FLOW_DIR)/hold/$$stage/hold_classes.txt; \
	done

# GDS
# The stock finish streams the routed layout with the cells' and SRAMs' own GDS.
gds: $(ROUTED_GDS)

$(ROUTED_GDS): $(ROUTED_DEF)
	$(ORFS_ROUTE) do-finish do-gds > $(FLOW_DIR)/route/gds.log 2>&1 || { tail -30 $(FLOW_DIR)/route/gds.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.gds $@

# SRAM POWER VIEWS
# Sign-off adds each SRAM's power when active from the limits, so it reads a copy of the SRAMs'
# Liberty without internal power. Their leakage stays. The generator must first refuse a view
# that it cannot read. Each recipe writes under a name of its own and moves the result in place,
# since the layouts' checks may ask for the views side by side.
VIEWS_DIR  = build/views
SRAM_VIEWS = $(foreach sram,fakeram_256x64 fakeram_256x128 fakeram7_256x34,$(VIEWS_DIR)/$(sram).lib)
VIEWS_CASE = tests/cases/views/unclosed_group.lib

.PHONY: sram-views
sram-views: $(SRAM_VIEWS)

$(VIEWS_DIR)/refused.txt: scripts/sram_power_views.py $(VIEWS_CASE)
	mkdir -p $(@D)
	tmp=$$(mktemp -d $(@D)/case.XXXXXX) || exit 1; \
	$(PYTHON) scripts/sram_power_views.py $(VIEWS_CASE) $$tmp/case.lib 2> $$tmp/refused.txt; test $$? -eq 1 \
	    && grep -q "^sram_power_views: .*line [0-9]" $$tmp/refused.txt && test ! -e $$tmp/case.lib \
	    || { cat $$tmp/refused.txt; rm -rf $$tmp; echo "the view generator read a broken view"; exit 1; }; \
	mv $$tmp/refused.txt $@ && rm -rf $$tmp

$(VIEWS_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/sram_power_views.py $(VIEWS_DIR)/refused.txt
	$(PYTHON) scripts/sram_power_views.py $< $@.$$$$.tmp && mv $@.$$$$.tmp $@

# OWN TARGET CHECKS
# The Vt mix, utilization and clock tree targets of the routed block, which sign-off does not
# measure. The check must first be seen to fail on a cell mix with too many SLVT cells, and it
# reads the routed stage as it stands, so run it after make route.
TARGETS_DIR ?= build/targets
TARGETS_CLOCK_REPORT ?= $(FLOW_DIR)/route/clock_tree.txt
TARGETS_CASE = tests/cases/targets/slvt_heavy.def tests/cases/targets/clock_tree.txt
TARGETS_LEFS = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
                   asap7sc7p5t_28_R_1x_220121a fakeram_256x64 fakeram_256x128 fakeram7_256x34, \
                   --lef $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)

.PHONY: check-targets
check-targets:
	mkdir -p $(TARGETS_DIR)
	$(PYTHON) scripts/check_targets.py --def $(word 1,$(TARGETS_CASE)) --clock-report $(word 2,$(TARGETS_CASE)) \
	    $(TARGETS_LEFS) > $(TARGETS_DIR)/bad_case.txt; test $$? -eq 1 && grep -q "^slvt_share .* FAIL$$" $(TARGETS_DIR)/bad_case.txt \
	    || { cat $(TARGETS_DIR)/bad_case.txt; echo "the check passed a cell mix with too many SLVT cells"; exit 1; }
	$(PYTHON) scripts/check_targets.py --def $(ROUTED_DEF) --clock-report $(TARGETS_CLOCK_REPORT) \
	    $(TARGETS_LEFS) $(TARGETS_ARGS) > $(TARGETS_DIR)/targets.txt; status=$$?; cat $(TARGETS_DIR)/targets.txt; exit $$status

# A clock report with the insertion, the port registers' offset and the clock slew each over its
# limit must fail the clock targets.
.PHONY: check-targets-cases
check-targets-cases:
	mkdir -p $(TARGETS_DIR)/cases
	awk '$$1 == "slow" { $$3 = "320.0"; $$8 = "55.0" } /^largest clock slew/ { $$(NF - 1) = "65.0" } { print }' \
	    $(TARGETS_CLOCK_REPORT) > $(TARGETS_DIR)/cases/clock_tree.txt
	$(PYTHON) scripts/check_targets.py --def $(ROUTED_DEF) --clock-report $(TARGETS_DIR)/cases/clock_tree.txt \
	    $(TARGETS_LEFS) $(TARGETS_ARGS) > $(TARGETS_DIR)/cases/targets.txt; test $$? -eq 1 \
	    && grep -q "^insertion_delay_slow .* FAIL$$" $(TARGETS_DIR)/cases/targets.txt \
	    && grep -q "^port_register_offset_slow .* FAIL$$" $(TARGETS_DIR)/cases/targets.txt \
	    && grep -q "^clock_slew_worst_corner .* FAIL$$" $(TARGETS_DIR)/cases/targets.txt \
	    || { cat $(TARGETS_DIR)/cases/targets.txt; echo "the check passed a clock over its limits"; exit 1; }
	grep "FAIL$$" $(TARGETS_DIR)/cases/targets.txt

# HAND-OFF VIEWS
# Abstract, netlists, parasitics, standalone constraints, timing models and the scan chains of the
# finished layout, for chip integration. Every session loads one corner alone: with the slow
# corner loaded beside it, a fast model took the slow corner's minimum period.
HANDOFF_DIR    ?= build/handoff
HANDOFF_ODB     = $(ORFS_RESULTS)/6_final.odb
HANDOFF_GDS     = $(ROUTED_GDS)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift
HANDOFF_CASES   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_LIBS    = $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/mysore_vlpi_$(case).lib)
HANDOFF_VIEWS   = $(addprefix $(HANDOFF_DIR)/mysore_vlpi,.gds .lef .v _physical.v _scan_chains.csv \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) $(foreach case,$(HANDOFF_CASES),_$(case).sdc)) \
                  $(HANDOFF_LIBS)
ORFS_HANDOFF    = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) \
                  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(HANDOFF_CONFIG) \
                  WORK_HOME=$(HANDOFF_DIR)/orfs NUM_CORES=$(FLOW_THREADS) $(PNR_VARS)
HANDOFF_SPEFS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mysore_vlpi_$(corner).spef)
mode_of         = $(word 1,$(subst _, ,$(1)))
corner_of       = $(word 2,$(subst _, ,$(1)))

# One session of the flow: script, log stem, corner, then its environment.
define handoff_session
	mkdir -p $(HANDOFF_DIR)/log
	$(4) $(ORFS_HANDOFF) CORNERS="$(3)" run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) \
	    > $(HANDOFF_DIR)/log/$(2).log 2>&1 || { tail -30 $(HANDOFF_DIR)/log/$(2).log; exit 1; }
endef

.PHONY: handoff release-views
handoff: $(HANDOFF_DIR)/checked

$(HANDOFF_DIR)/mysore_vlpi.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(HANDOFF_DIR)/mysore_vlpi.lef $(HANDOFF_DIR)/mysore_vlpi.v $(HANDOFF_DIR)/mysore_vlpi_physical.v &: \
        $(HANDOFF_GDS) $(HANDOFF_CONFIG) flow/handoff_abstract.tcl
	$(call handoff_session,flow/handoff_abstract.tcl,abstract,typical)
	grep "^abstract:" $(HANDOFF_DIR)/log/abstract.log

# PARASITICS
$(HANDOFF_DIR)/mysore_vlpi_%.spef: $(HANDOFF_GDS) $(HANDOFF_CONFIG) flow/handoff_parasitics.tcl
	$(call handoff_session,flow/handoff_parasitics.tcl,parasitics_$*,$*,HANDOFF_CORNER=$*)

# CLOCK ARRIVALS AND SIGN-OFF SLACK
# The committed constraints of one mode at one corner give each clock's mean arrival at its
# registers and the slack that the standalone constraints must reproduce.
HANDOFF_MEASURE_TCL = flow/handoff_measure.tcl flow/handoff_slack.tcl scripts/clock_report.tcl

$(HANDOFF_DIR)/measure/%.txt: $(HANDOFF_SPEFS) $(CONSTRAINTS) $(HANDOFF_MEASURE_TCL)
	mkdir -p $(@D)
	$(call handoff_session,flow/handoff_measure.tcl,measure_$*,$(call corner_of,$*), \
	    HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*) HANDOFF_MEASURE=$@)
	grep -v "^liberty" $@

# STANDALONE CONSTRAINTS
# One file for each mode and corner, with the clock arrivals written as numbers, so that it reads
# without the sign-off command's SDC procedures. Where scan_en is held at 1, the clock gates' test
# enables are left unknown, so that a plain OpenSTA session passes the clock through the gates.
$(HANDOFF_DIR)/mysore_vlpi_%.sdc: $(HANDOFF_DIR)/measure/%.txt $(CONSTRAINTS) scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py --sdc $(SDC_DIR)/$(call mode_of,$*).sdc --measure $< --output $@ --test-enable scan_en
	! grep -n "^source \|at_mean_arrival\|mean_clock_arrival" $@

# TIMING MODELS
# The models are written without the inputs' driving cell, since the top's own drivers take its
# place. Each session also writes the flat port timing that the view check compares the model's
# arcs with. The tool's own first line is replaced by one that names the generator.
HANDOFF_TIMING = $(HANDOFF_CONFIG) flow/handoff_timing.tcl

$(HANDOFF_DIR)/model/%.sdc: $(HANDOFF_DIR)/mysore_vlpi_%.sdc
	mkdir -p $(@D)
	grep -q "^set_driving_cell" $<
	sed '/^set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/mysore_vlpi_%.lib $(HANDOFF_DIR)/flat/%.txt &: $(HANDOFF_DIR)/model/%.sdc \
        $(HANDOFF_SPEFS) $(HANDOFF_TIMING)
	mkdir -p $(HANDOFF_DIR)/flat
	$(call handoff_session,flow/handoff_timing.tcl,timing_$*,$(call corner_of,$*), \
	    HANDOFF_MODE=$(call mode_of,$*) HANDOFF_CORNER=$(call corner_of,$*) HANDOFF_SDC=$< \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/mysore_vlpi_$(call corner_of,$*).spef HANDOFF_LIB=$(HANDOFF_DIR)/model/$*.lib \
	    HANDOFF_FLAT=$(HANDOFF_DIR)/flat/$*.txt)
	grep "^handoff $(call mode_of,$*) $(call corner_of,$*):" $(HANDOFF_DIR)/log/timing_$*.log
	head -1 $(HANDOFF_DIR)/model/$*.lib | grep -q "^/\*.*\*/$$"
	{ echo "/* Written by make handoff with flow/handoff_timing.tcl from the routed block, $(call mode_of,$*) mode, $(call corner_of,$*) corner */"; \
	  tail -n +2 $(HANDOFF_DIR)/model/$*.lib; } > $(HANDOFF_DIR)/mysore_vlpi_$*.lib

# STANDALONE CONSTRAINTS CHECK
# Each standalone file is read with the routed netlist and the corner's parasitics in a plain
# timing session, at the slow and fast corners, which writes its slack and its count of timed
# endpoints. Reading the views takes most of a session and runs on one thread, so the four
# sessions run side by side on one thread each.
HANDOFF_CHECK_CASES = $(foreach mode,$(HANDOFF_MODES),$(mode)_slow $(mode)_fast)
HANDOFF_SLACKS      = $(foreach case,$(HANDOFF_CHECK_CASES),$(HANDOFF_DIR)/sdc_check/$(case).txt)
HANDOFF_SDC_CHECK   = flow/handoff_sdc_check.tcl flow/handoff_slack.tcl

# One plain session: mode, corner, constraints, slack file, log.
sdc_check_session = DESIGN_NAME=mysore_vlpi HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
                    HANDOFF_MEASURE=$(HANDOFF_DIR)/measure/$(1)_$(2).txt HANDOFF_NETLIST=$(HANDOFF_DIR)/mysore_vlpi.v \
                    HANDOFF_SPEF=$(HANDOFF_DIR)/mysore_vlpi_$(2).spef HANDOFF_SDC=$(strip $(3)) HANDOFF_SLACK=$(strip $(4)) \
                    sta -no_init -no_splash -threads 1 -exit flow/handoff_sdc_check.tcl > $(strip $(5)) 2>&1

$(HANDOFF_SLACKS) &: $(foreach case,$(HANDOFF_CHECK_CASES),$(HANDOFF_DIR)/mysore_vlpi_$(case).sdc $(HANDOFF_DIR)/measure/$(case).txt) \
        $(HANDOFF_DIR)/mysore_vlpi.v $(HANDOFF_SPEFS) $(HANDOFF_SDC_CHECK)
	mkdir -p $(HANDOFF_DIR)/sdc_check $(HANDOFF_DIR)/log
	pids=""; \
	for case in $(HANDOFF_CHECK_CASES); do \
	    $(call sdc_check_session,$${case%_*},$${case#*_},$(HANDOFF_DIR)/mysore_vlpi_$$case.sdc, \
	        $(HANDOFF_DIR)/sdc_check/$$case.txt,$(HANDOFF_DIR)/log/sdc_check_$$case.log) & \
	    pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { tail -n 5 $(HANDOFF_DIR)/log/sdc_check_*.log; exit 1; }

# SCAN CHAINS
# For the test team: each chain's ports, clock, length and flops in shift order.
$(HANDOFF_DIR)/mysore_vlpi_scan_chains.csv: $(HANDOFF_DIR)/mysore_vlpi.v $(CHAIN_LOG) scripts/scan_chains.py
	$(PYTHON) scripts/scan_chains.py --netlist $< --stitch-log $(CHAIN_LOG) --describe $@

# VIEW CHECK
# Ports against the synthesized netlist, clock pins, pin sides and layers, the keep-out and the
# supply straps of the abstract, the order of the corners, each model's arcs against the flat
# timing, and the slack and timed endpoints of the standalone constraints. The check must first
# fail on an abstract without one pin, one with a pin off its edge, one without supply pins and
# one that closes the keep-out, on corners given in the wrong order, on a fast model written with
# the slow corner loaded too, on a model whose clock-to-output of rd_virq_valid is 3% longer than
# flat, and on the shift constraints as release 1.0 wrote them.
VIEWS_PORTS ?= $(SYNTH_NETLIST)
CHECK_VIEWS  = $(PYTHON) scripts/check_views.py --top mysore_vlpi --ports $(VIEWS_PORTS) \
               --clock clk --clocks clk clk_ring --example rd_virq_valid --netlist $(HANDOFF_DIR)/mysore_vlpi.v \
               --exempt rst_n rst_por_n rst_ring_n $(VIEWS_ARGS)
mode_libs    = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/mysore_vlpi_$(1)_$(corner).lib)
mode_flat    = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_DIR)/flat/$(1)_$(corner).txt)
mode_slack   = $(foreach corner,slow fast,$(corner)=$(HANDOFF_DIR)/measure/$(1)_$(corner).txt,$(HANDOFF_DIR)/sdc_check/$(1)_$(corner).txt)
HANDOFF_CASE = $(HANDOFF_DIR)/case

# A bad case must end with status 1 and name its fault: case name, arguments, expected line.
define view_case
	$(CHECK_VIEWS) $(2) > $(HANDOFF_CASE)/$(1).txt; test $$? -eq 1 && grep -q "$(strip $(3))" $(HANDOFF_CASE)/$(1).txt \
	    || { cat $(HANDOFF_CASE)/$(1).txt; echo "the view check passed the case $(1)"; exit 1; }
endef

$(HANDOFF_CASE)/two_corners/mysore_vlpi_func_fast.lib: $(HANDOFF_DIR)/model/func_fast.sdc $(HANDOFF_DIR)/mysore_vlpi_fast.spef \
        $(HANDOFF_TIMING)
	mkdir -p $(@D)
	$(call handoff_session,flow/handoff_timing.tcl,case_two_corners,slow fast, \
	    HANDOFF_MODE=func HANDOFF_CORNER=fast HANDOFF_SDC=$< HANDOFF_SPEF=$(HANDOFF_DIR)/mysore_vlpi_fast.spef \
	    HANDOFF_LIB=$@ HANDOFF_FLAT=$(@D)/flat.txt)
	sed -i '1s|.*|/* Written by make handoff as a bad case, with the slow corner loaded too */|' $@

# The shift view as release 1.0 wrote it, with the clock gates' test enables held at 1 like
# scan_en, in its plain session at the slow corner.
HELD_GATES       = $(HANDOFF_CASE)/held_gates
HELD_GATES_SLACK = slow=$(HANDOFF_DIR)/measure/shift_slow.txt,$(HELD_GATES)/sdc_check.txt

$(HELD_GATES)/sdc_check.txt: $(HANDOFF_DIR)/measure/shift_slow.txt $(CONSTRAINTS) scripts/handoff_sdc.py \
        $(HANDOFF_DIR)/mysore_vlpi.v $(HANDOFF_DIR)/mysore_vlpi_slow.spef $(HANDOFF_SDC_CHECK)
	mkdir -p $(@D)
	$(PYTHON) scripts/handoff_sdc.py --sdc $(SDC_DIR)/shift.sdc --measure $< --output $(@D)/mysore_vlpi_shift_slow.sdc
	! grep -n "set_logic_dc" $(@D)/mysore_vlpi_shift_slow.sdc
	$(call sdc_check_session,shift,slow,$(@D)/mysore_vlpi_shift_slow.sdc,$@,$(@D)/sdc_check.log) \
	    || { tail -n 5 $(@D)/sdc_check.log; exit 1; }

HANDOFF_CHECKED = $(HANDOFF_VIEWS) $(HANDOFF_SLACKS) \
                  $(foreach case,$(HANDOFF_CASES),$(addprefix $(HANDOFF_DIR)/,flat/$(case).txt measure/$(case).txt model/$(case).sdc)) \
                  $(HANDOFF_CASE)/two_corners/mysore_vlpi_func_fast.lib $(HELD_GATES)/sdc_check.txt \
                  scripts/check_views.py scripts/check_floorplan.py

$(HANDOFF_DIR)/checked: $(call built,$(HANDOFF_CHECKED))
	rm -f $@
	mkdir -p $(HANDOFF_CASE)
	sed '/^  PIN rd_virq_valid$$/,/^  END rd_virq_valid$$/d' $(@D)/mysore_vlpi.lef > $(HANDOFF_CASE)/missing_pin.lef
	$(call view_case,missing_pin,--lef $(HANDOFF_CASE)/missing_pin.lef --lib $(call mode_libs,func),^MISS LEF: no pin rd_virq_valid$$)
	sed '/^  PIN rd_virq_valid$$/,/^  END rd_virq_valid$$/s/RECT [-0-9.]* \([-0-9.]*\) [-0-9.]* \([-0-9.]*\) ;/RECT 100 \1 100.024 \2 ;/' \
	    $(@D)/mysore_vlpi.lef > $(HANDOFF_CASE)/moved_pin.lef
	$(call view_case,moved_pin,--lef $(HANDOFF_CASE)/moved_pin.lef --lib $(call mode_libs,func),^MISS LEF: rd_virq_valid is not on the east edge$$)
	sed '/^  PIN VDD$$/,/^  END VDD$$/d; /^  PIN VSS$$/,/^  END VSS$$/d' $(@D)/mysore_vlpi.lef > $(HANDOFF_CASE)/no_supply.lef
	$(call view_case,no_supply,--lef $(HANDOFF_CASE)/no_supply.lef --lib $(call mode_libs,func),^MISS LEF: no supply pin VDD$$)
	sed -e '/^  OBS$$/,/^  END$$/{/^    LAYER M3 ;$$/a\        RECT 0 0 10000 10000 ;' -e '}' $(@D)/mysore_vlpi.lef > $(HANDOFF_CASE)/closed_keepout.lef
	$(call view_case,closed_keepout,--lef $(HANDOFF_CASE)/closed_keepout.lef --lib $(call mode_libs,func),^MISS LEF: obstruction on M3 reaches into the keep-out$$)
	$(call view_case,swapped_corners,--lef $(@D)/mysore_vlpi.lef \
	    --lib slow=$(@D)/mysore_vlpi_func_fast.lib fast=$(@D)/mysore_vlpi_func_slow.lib,^MISS corners: .* clock-to-output)
	$(call view_case,two_corners,--lef $(@D)/mysore_vlpi.lef \
	    --lib $(filter-out fast=%,$(call mode_libs,func)) fast=$(HANDOFF_CASE)/two_corners/mysore_vlpi_func_fast.lib, \
	    ^MISS corners: clk minimum period)
	awk '/^    pin\("rd_virq_valid"\)/ { pin = 1 } pin && !done && /values\("/ { rest = $$0; line = ""; \
	    while (match(rest, /[0-9]+(\.[0-9]+)?/)) { line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", 1.03 * substr(rest, RSTART, RLENGTH)); \
	    rest = substr(rest, RSTART + RLENGTH) } $$0 = line rest; done = 1 } { print }' \
	    $(@D)/mysore_vlpi_func_slow.lib > $(HANDOFF_CASE)/drifted.lib
	$(call view_case,drifted,--lef $(@D)/mysore_vlpi.lef \
	    --lib slow=$(HANDOFF_CASE)/drifted.lib $(filter-out slow=%,$(call mode_libs,func)) \
	    --flat slow=$(@D)/flat/func_slow.txt,^MISS arcs func slow: early of rd_virq_valid from clk (rise))
	$(call view_case,held_gates,--mode shift --lef $(@D)/mysore_vlpi.lef --lib $(call mode_libs,shift) \
	    --slack $(HELD_GATES_SLACK), \
	    ^MISS endpoints shift slow: setup times [0-9]* endpoints with the standalone constraints and [0-9]* with the committed ones ([0-9]* fewer)$$)
	for mode in $(HANDOFF_MODES); do \
	    $(CHECK_VIEWS) --mode $$mode --lef $(@D)/mysore_vlpi.lef --lib $(call mode_libs,$${mode}) \
	        --flat $(call mode_flat,$${mode}) --slack $(call mode_slack,$${mode}) > $(@D)/check_$$mode.txt \
	        || { cat $(@D)/check_$$mode.txt; exit 1; }; \
	    cat $(@D)/check_$$mode.txt; \
	done
	touch $@

# RELEASE VIEWS
# The abstract and the timing models are committed in views/, and sign-off compares them with the
# ones built from the same layout.
release-views: $(HANDOFF_DIR)/checked
	mkdir -p views
	cp $(HANDOFF_DIR)/mysore_vlpi.lef $(HANDOFF_LIBS) views/

# SIMULATION CHECKS
# The scan flush and the four-state reset check run on the final netlist, the reset check on the
# RTL too. The kit has cell models for RVT alone and its fakeram models OR their writes, so
# sim_models.py writes corrected copies for the netlist's cells into each check's folder. File
# lists name the models last, because their timescale would otherwise hold for every file after
# them.
SIM_DIR     ?= build/sim
ROUTED_NET   = $(FLOW_DIR)/route/mysore_vlpi.v
SIM_NETLIST ?= $(ROUTED_NET)
sim_models   = $(1)/models/cells.v $(1)/models/srams.v
make_models  = $(PYTHON) scripts/sim_models.py --platform $(FLOW_HOME)/platforms/asap7 \
               --output $(1)/models --netlist $(SIM_NETLIST)

.PHONY: scan-flush four-state
$(ROUTED_NET): $(ROUTED_DEF)

# The simulator's version joins these stamps alone. A target-specific TOOL_VERSIONS would pass
# down to the flow's own stamps behind the netlist and rebuild every stage.
define sim_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); { $(TOOL_VERSIONS); $(SIM) --version; } 2>&1; } | sha256sum > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# A run that must fail ends with a nonzero status and the line that names its fault, and a run
# that must pass ends with status 0 and its pass line. Arguments: list, top, log, line, more lists.
define must_fail
	$(call simulate,$(1),$(2),$(3),$(5)); test $$? -ne 0 && grep -qx "$(4)" $(3) \
	    || { tail -20 $(3); echo "the check did not fail on $(1) as expected"; exit 1; }
	grep -x "$(4)" $(3)
endef

define must_pass
	$(call simulate,$(1),$(2),$(3),$(5)); test $$? -eq 0 && grep -qx "$(4)" $(3) \
	    || { tail -20 $(3); echo "the check failed on $(1)"; exit 1; }
endef

# SCAN FLUSH
# Every chain is flushed on its own clock and compared with the stream sent in. The flush must
# first fail on three copies of the netlist, with chain 3 cut in the middle, with the scan inputs
# of chains 0 and 2 swapped, and with a flop of chain 7 on clk, and then pass on the netlist.
SCAN_DIR   = $(SIM_DIR)/scan
SCAN_CHAIN = $(PYTHON) scripts/scan_chains.py --netlist $(SIM_NETLIST) --stitch-log $(CHAIN_LOG)

scan-flush: $(SCAN_DIR)/passed

$(SIM_DIR)/stamps/scan-flush: $(SIM_NETLIST) FORCE
	@test -f $(SIM_NETLIST) || { echo "no netlist $(SIM_NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	$(call sim_stamp,$(SIM_NETLIST) $(CHAIN_LOG) tb/scan_flush_tb.sv scripts/scan_chains.py scripts/sim_models.py)

$(SCAN_DIR)/passed: $(call built,$(SIM_DIR)/stamps/scan-flush)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	$(call make_models,$(SCAN_DIR))
	$(SCAN_CHAIN) --plusargs $(SCAN_DIR)/chains.f
	$(SCAN_CHAIN) --cut 3 --output $(SCAN_DIR)/cut.v
	$(SCAN_CHAIN) --swap 0,2 --output $(SCAN_DIR)/swapped.v
	$(SCAN_CHAIN) --reclock 7 --output $(SCAN_DIR)/reclocked.v
	for netlist in cut swapped reclocked; do \
	    printf '%s\n' $(SCAN_DIR)/$$netlist.v tb/scan_flush_tb.sv $(call sim_models,$(SCAN_DIR)) > $(SCAN_DIR)/$$netlist.f; \
	done
	printf '%s\n' $(SIM_NETLIST) tb/scan_flush_tb.sv $(call sim_models,$(SCAN_DIR)) > $(SCAN_DIR)/netlist.f
	$(call must_fail,$(SCAN_DIR)/cut.f,scan_flush_tb,$(SCAN_DIR)/cut.log,SCAN FLUSH FAIL chains 3,$(SCAN_DIR)/chains.f)
	$(call must_fail,$(SCAN_DIR)/swapped.f,scan_flush_tb,$(SCAN_DIR)/swapped.log,SCAN FLUSH FAIL chains 0 2,$(SCAN_DIR)/chains.f)
	$(call must_fail,$(SCAN_DIR)/reclocked.f,scan_flush_tb,$(SCAN_DIR)/reclocked.log,SCAN FLUSH FAIL chains 7,$(SCAN_DIR)/chains.f)
	$(call must_pass,$(SCAN_DIR)/netlist.f,scan_flush_tb,$(SCAN_DIR)/netlist.log,SCAN FLUSH PASS,$(SCAN_DIR)/chains.f)
	grep "^chain \|^SCAN FLUSH" $(SCAN_DIR)/netlist.log
	touch $@

# FOUR-STATE RESET
# From an unknown start, through the reset and the idle time and some traffic, no control output
# may be unknown, a burst against a stalled virtual interrupt port must fill exactly the ingress
# queue and the virtual interrupt queue, and a core reset pulsed twice inside the AXI drain must
# end on the bound counted from its first fall. The check must first fail on a copy of the
# command unit whose response valid has lost its reset, on a copy of the top with 32 queue
# entries and on an AXI master whose drain bound starts again, then pass on the RTL and on the
# netlist, also with rst_por_n released one edge before and one edge after rst_n. The netlist
# then leaves scan shift for the power-up reset, once as the interface note states, which must
# pass, once with rst_por_n left high, which must fail on the AXI write valid, and once with
# scan_en and test_mode high through the reset, which must leave outputs that are not low in the
# reset. The RTL cannot tell these apart, because it has no scan muxes.
XCHECK_DIR   = $(SIM_DIR)/four_state
# The ECO runs the check on its patched copy with XCHECK_RTL, XCHECK_TB and RTL_LIST set to it.
XCHECK_RTL  ?= rtl
XCHECK_TB   ?= tb
XCHECK_BENCH = $(XCHECK_TB)/tb_pkg.sv $(XCHECK_TB)/axi_mem.sv $(XCHECK_TB)/reset_xcheck_tb.sv
XCHECK_CASE  = tests/cases/four_state/drain_restart.patch

four-state: $(XCHECK_DIR)/passed

$(SIM_DIR)/stamps/four-state: $(SIM_NETLIST) FORCE
	@test -f $(SIM_NETLIST) || { echo "no netlist $(SIM_NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	$(call sim_stamp,$(RTL_FILES) $(SIM_NETLIST) $(XCHECK_BENCH) $(XCHECK_CASE) scripts/drop_reset.py scripts/sim_models.py)

$(XCHECK_DIR)/passed: $(call built,$(SIM_DIR)/stamps/four-state)
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	$(call make_models,$(XCHECK_DIR))
	$(PYTHON) scripts/drop_reset.py $(XCHECK_RTL)/cmd_unit.sv its_rsp_valid $(XCHECK_DIR)/cmd_unit.sv
	printf '%s\n' $$(cat $(RTL_LIST)) $(XCHECK_BENCH) $(call sim_models,$(XCHECK_DIR)) > $(XCHECK_DIR)/rtl.f
	sed 's|^$(XCHECK_RTL)/cmd_unit.sv$$|$(XCHECK_DIR)/cmd_unit.sv|' $(XCHECK_DIR)/rtl.f > $(XCHECK_DIR)/bad.f
	grep -qx "$(XCHECK_DIR)/cmd_unit.sv" $(XCHECK_DIR)/bad.f
	printf '%s\n' $(SIM_NETLIST) $(XCHECK_BENCH) $(call sim_models,$(XCHECK_DIR)) > $(XCHECK_DIR)/netlist.f
	$(call must_fail,$(XCHECK_DIR)/bad.f,reset_xcheck_tb,$(XCHECK_DIR)/bad.log,UNKNOWN its_rsp_valid after reset: .*)
	sed 's/INGRESS_DEPTH = 16$$/INGRESS_DEPTH = 32/' $(XCHECK_RTL)/mysore_vlpi.sv > $(XCHECK_DIR)/mysore_vlpi.sv
	sed 's|^$(XCHECK_RTL)/mysore_vlpi.sv$$|$(XCHECK_DIR)/mysore_vlpi.sv|' $(XCHECK_DIR)/rtl.f > $(XCHECK_DIR)/deep.f
	grep -q "INGRESS_DEPTH = 32$$" $(XCHECK_DIR)/mysore_vlpi.sv && grep -qx "$(XCHECK_DIR)/mysore_vlpi.sv" $(XCHECK_DIR)/deep.f
	$(call must_fail,$(XCHECK_DIR)/deep.f,reset_xcheck_tb,$(XCHECK_DIR)/deep.log,BURST FAIL .*)
	patch -s -o - $(XCHECK_RTL)/axi_master.sv $(XCHECK_CASE) > $(XCHECK_DIR)/axi_master.sv
	sed 's|^$(XCHECK_RTL)/axi_master.sv$$|$(XCHECK_DIR)/axi_master.sv|' $(XCHECK_DIR)/rtl.f > $(XCHECK_DIR)/restart.f
	grep -qx "$(XCHECK_DIR)/axi_master.sv" $(XCHECK_DIR)/restart.f
	$(call must_fail,$(XCHECK_DIR)/restart.f,reset_xcheck_tb,$(XCHECK_DIR)/restart.log,DRAIN FAIL .*)
	$(call must_pass,$(XCHECK_DIR)/rtl.f,reset_xcheck_tb,$(XCHECK_DIR)/rtl.log,FOUR-STATE PASS)
	$(call must_pass,$(XCHECK_DIR)/netlist.f,reset_xcheck_tb,$(XCHECK_DIR)/netlist.log,FOUR-STATE PASS)
	echo +test_exit=2 > $(XCHECK_DIR)/exit_without_por.f
	echo +test_exit=3 > $(XCHECK_DIR)/scan_in_reset.f
	echo +test_exit=1 > $(XCHECK_DIR)/exit.f
	echo +por_lag=-1 > $(XCHECK_DIR)/por_first.f
	echo +por_lag=1 > $(XCHECK_DIR)/por_last.f
	$(call must_fail,$(XCHECK_DIR)/netlist.f,reset_xcheck_tb,$(XCHECK_DIR)/exit_without_por.log,UNKNOWN axi_wvalid in reset: .*,$(XCHECK_DIR)/exit_without_por.f)
	$(call must_fail,$(XCHECK_DIR)/netlist.f,reset_xcheck_tb,$(XCHECK_DIR)/scan_in_reset.log,unknown control or payload samples .* outputs not low in reset [1-9].*,$(XCHECK_DIR)/scan_in_reset.f)
	$(call must_pass,$(XCHECK_DIR)/netlist.f,reset_xcheck_tb,$(XCHECK_DIR)/exit.log,FOUR-STATE PASS,$(XCHECK_DIR)/exit.f)
	$(call must_pass,$(XCHECK_DIR)/netlist.f,reset_xcheck_tb,$(XCHECK_DIR)/por_first.log,FOUR-STATE PASS,$(XCHECK_DIR)/por_first.f)
	$(call must_pass,$(XCHECK_DIR)/netlist.f,reset_xcheck_tb,$(XCHECK_DIR)/por_last.log,FOUR-STATE PASS,$(XCHECK_DIR)/por_last.f)
	grep -h "^burst\|^drain\|^events \|^FOUR-STATE" $(XCHECK_DIR)/rtl.log $(XCHECK_DIR)/netlist.log $(XCHECK_DIR)/exit.log
	touch $@

# THROUGHPUT AT EVERY QUEUE DEPTH
# The bench's bank and resident runs at 16, 32 and 48 queue entries, held to the rates of the
# specification, since sign-off runs the bench at the RTL's own depth only. The check must first
# fail on a pending cache that loses one bank cycle in 63. The bench's own SRAM models stand in
# for the kit's, as in sign-off's bench.
RATES_DIR    = $(SIM_DIR)/throughput
RATES_DEPTHS = 16 32 48
RATES_RTL   ?= rtl
RATES_TB    ?= tb
RATES_BENCH  = $(RATES_TB)/sram_fault_pkg.sv $(wildcard $(RATES_TB)/fakeram*.sv) $(RATES_TB)/tb_pkg.sv $(RATES_TB)/axi_mem.sv \
               $(RATES_TB)/axi_monitor.sv $(RATES_TB)/mysore_vlpi_tb.sv
RATES_CASE  ?= tests/cases/throughput/lost_bank_cycle.patch
RATES_LIMITS = --least bank_events_per_cycle=0.5 --least resident_events_per_cycle=1.0 $(RATES_LISTED)

.PHONY: throughput
throughput: $(RATES_DIR)/passed

$(SIM_DIR)/stamps/throughput: FORCE
	@mkdir -p $(@D)
	$(call sim_stamp,$(RTL_FILES) $(RATES_BENCH) $(RATES_CASE) scripts/check_rates.py scripts/sim_models.py)

$(RATES_DIR)/passed: $(SIM_DIR)/stamps/throughput
	rm -rf $(RATES_DIR)
	mkdir -p $(RATES_DIR)/case
	$(PYTHON) scripts/sim_models.py --platform $(FLOW_HOME)/platforms/asap7 --output $(RATES_DIR)/models
	printf '%s\n' $$(cat $(RTL_LIST)) $(RATES_BENCH) $(RATES_DIR)/models/cells.v > $(RATES_DIR)/rtl.f
	patch -s -o - $(RATES_RTL)/pend_cache.sv $(RATES_CASE) > $(RATES_DIR)/case/pend_cache.sv
	sed 's|^$(RATES_RTL)/pend_cache.sv$$|$(RATES_DIR)/case/pend_cache.sv|' $(RATES_DIR)/rtl.f > $(RATES_DIR)/case/rtl.f
	grep -qx "$(RATES_DIR)/case/pend_cache.sv" $(RATES_DIR)/case/rtl.f
	printf '%s\n' +test=bank -DBENCH_INGRESS_DEPTH=16 > $(RATES_DIR)/case/run.f
	$(call simulate,$(RATES_DIR)/case/rtl.f,mysore_vlpi_tb,$(RATES_DIR)/case/bank_16.log,$(RATES_DIR)/case/run.f)
	$(PYTHON) scripts/check_rates.py $(RATES_LIMITS) $(RATES_DIR)/case/bank_16.log > $(RATES_DIR)/case/check.txt; \
	    test $$? -eq 1 && grep -q "^MISS .*bank_events_per_cycle 0\.4" $(RATES_DIR)/case/check.txt \
	    || { cat $(RATES_DIR)/case/check.txt; echo "the check passed a bank that loses cycles"; exit 1; }
	cat $(RATES_DIR)/case/check.txt
	for depth in $(RATES_DEPTHS); do for run in bank resident; do \
	    printf '%s\n' +test=$$run -DBENCH_INGRESS_DEPTH=$$depth > $(RATES_DIR)/$${run}_$$depth.f; \
	    $(call simulate,$(RATES_DIR)/rtl.f,mysore_vlpi_tb,$(RATES_DIR)/$${run}_$$depth.log,$(RATES_DIR)/$${run}_$$depth.f); \
	done; done
	$(PYTHON) scripts/check_rates.py $(RATES_LIMITS) $(foreach depth,$(RATES_DEPTHS),$(RATES_DIR)/bank_$(depth).log $(RATES_DIR)/resident_$(depth).log)
	touch $@

# IR MAP
# The drop on each rail from a sign-off run that reached the ir check, for the hand-off.
IR_RUN ?= build/signoff/mysore_vlpi
IR_MAP ?= doc/ir_map.png

.PHONY: ir-map ir-map-1.0 ir-map-1.1
# The map must first be refused for a run folder whose report holds no drop figures.
IR_CASE = build/signoff/own/case_$(basename $(notdir $(IR_MAP)))

ir-map:
	rm -rf $(IR_CASE)
	mkdir -p $(IR_CASE)
	echo '{"checks": {}}' > $(IR_CASE)/report.json
	$(PYTHON) scripts/ir_map.py $(IR_CASE) --sources $(POWER_TOML) --output $(IR_CASE)/map.png \
	    > $(IR_CASE)/refused.txt 2>&1; test $$? -ne 0 && grep -q "no power and drop figures" $(IR_CASE)/refused.txt \
	    && test ! -e $(IR_CASE)/map.png || { cat $(IR_CASE)/refused.txt; echo "the map was drawn without drop figures"; exit 1; }
	$(PYTHON) scripts/ir_map.py $(IR_RUN) --sources $(POWER_TOML) --output $(IR_MAP) $(IR_MAP_ARGS)

# The maps of releases 1.0 and 1.1 stay in the build folder, since doc/ shows the newest release's.
ir-map-1.0:
	$(MAKE) --no-print-directory IR_MAP=build/signoff/own/ir_map_1.0.png ir-map

ir-map-1.1:
	$(MAKE) --no-print-directory IR_RUN=build/signoff/mysore_vlpi_eco IR_MAP=build/signoff/own/ir_map_1.1.png ir-map

# LAYOUT PICTURE
# The README's picture of the routed block: SRAMs, cells, the M8 and M9 straps, the keep-out and
# the pins. It is drawn in the build folder and then copied into doc/.
PICTURE     = $(FLOW_DIR)/route/layout.png
PICTURE_DOC ?= doc/layout.png

.PHONY: picture
picture: $(ROUTED_DEF)
	rm -f $(PICTURE)
	FLOW_HOME=$(FLOW_HOME) DEF=$(ROUTED_DEF) PNG=$(PICTURE) PICTURE_DIR=$(FLOW_DIR)/route/picture \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl \
	    > $(FLOW_DIR)/route/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/route/picture.log; exit 1; }
	cp $(PICTURE) $(PICTURE_DOC)
