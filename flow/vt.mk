# RELEASE 1.2 THRESHOLD-VOLTAGE SWAP
# Release 1.1's routed database, rebuilt by make eco, takes higher-Vt twins of the cells whose
# paths have room. The RTL, patches and bench are release 1.1's, so the patched copy in build/eco
# serves the bench and the resynthesized netlist serves equivalence.
VT_DIR     = build/vt
VT_WORK    = $(VT_DIR)/orfs
VT_RESULTS = $(VT_WORK)/results/asap7/mysore_vlpi/base
VT_ROUTE   = $(VT_DIR)/route
VT_DEF     = $(VT_ROUTE)/mysore_vlpi.def
VT_GDS     = $(VT_ROUTE)/mysore_vlpi.gds
VT_NETLIST = $(VT_ROUTE)/mysore_vlpi.v
VT_CONFIG  = signoff/mysore_vlpi_vt.toml
include flow/config_vt.mk

ORFS_VT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config_route.mk \
               NUM_CORES=$(FLOW_THREADS) $(PNR_VARS) ASAP7_USE_VT="$(VT_FLAVORS)"
ORFS_VT      = $(ORFS_VT_FLOW) WORK_HOME=$(VT_WORK)

.PHONY: vt-route vt vt-lock
vt-route: $(VT_DEF)

# The landing checks hold this configuration's copy of the locked files too.
vt-lock:
	$(SIGNOFF) run $(VT_CONFIG) -j 2 --only lock --out build/signoff/vt_lock

$(STAMPS)/vt-route: $(ECO_GDS) FORCE
	$(call stamp,$(ECO_DEF) flow/config_vt.mk flow/vt.tcl scripts/cell_class.tcl flow/config.mk flow/config_route.mk scripts/clock_report.tcl \
	    $(CONSTRAINTS))

$(VT_DEF): $(STAMPS)/vt-route
	rm -rf $(VT_WORK) $(VT_ROUTE)
	mkdir -p $(VT_RESULTS) $(VT_ROUTE)
	cp $(ECO_RESULTS)/5_route.odb $(VT_RESULTS)/vt_0_start.odb
	cp $(ECO_RESULTS)/5_route.sdc $(VT_RESULTS)/5_route.sdc
	VT_REPORT_DIR=$(VT_ROUTE) VT_GUARD_PS=$(VT_GUARD_PS) VT_HOLD_FLOOR_PS=$(VT_HOLD_FLOOR_PS) VT_SLEW_LIMIT_PS=$(VT_SLEW_LIMIT_PS) \
	    $(ORFS_VT) run RUN_SCRIPT=flow/vt.tcl RUN_LOG_NAME_STEM=vt > $(VT_ROUTE)/vt.log 2>&1 \
	    || { tail -30 $(VT_ROUTE)/vt.log; exit 1; }
	grep -v "^  .* ps: " $(VT_ROUTE)/vt.txt

$(VT_GDS): $(VT_DEF)
	$(ORFS_VT) do-finish do-gds > $(VT_ROUTE)/gds.log 2>&1 || { tail -30 $(VT_ROUTE)/gds.log; exit 1; }
	cp $(VT_RESULTS)/6_final.gds $@

# OWN CHECKS ON THE SWAP
# The release 1.1 checks run again on the swapped netlist. The chains are release 1.1's.
VT_SIM = SIM_DIR=$(VT_DIR)/sim SIM_NETLIST=$(VT_NETLIST) CHAIN_LOG=$(ECO_ROUTE)/stitch.log

.PHONY: vt-scan-flush vt-four-state vt-check-targets vt-check-floorplan vt-ir-map
vt-scan-flush: $(call built,$(VT_DEF))
	$(MAKE) --no-print-directory $(VT_SIM) BUILT_ONLY=$(BUILT_ONLY) scan-flush

vt-four-state: $(call built,$(VT_DEF))
	$(MAKE) --no-print-directory $(VT_SIM) RTL_LIST=$(ECO_RTL_LIST) XCHECK_RTL=$(ECO_DIR)/rtl XCHECK_TB=$(ECO_DIR)/tb \
	    BUILT_ONLY=$(BUILT_ONLY) four-state

vt-check-targets: $(call built,$(VT_DEF))
	$(MAKE) --no-print-directory ROUTED_DEF=$(VT_DEF) TARGETS_DIR=$(VT_DIR)/targets \
	    TARGETS_CLOCK_REPORT=$(VT_ROUTE)/clock_tree.txt check-targets

vt-check-floorplan: $(call built,$(VT_DEF))
	mkdir -p $(VT_DIR)/check
	$(PYTHON) scripts/check_floorplan.py --def $(word 1,$(FLOORPLAN_CASE)) --config $(word 2,$(FLOORPLAN_CASE)) \
	    > $(VT_DIR)/check/bad_case.txt; test $$? -eq 1 || { cat $(VT_DIR)/check/bad_case.txt; echo "the check passed a bad floorplan"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --routed --def $(VT_DEF) --config flow/config.mk

# Its map stays in the build folder; the committed one is release 2.0's.
vt-ir-map:
	$(MAKE) --no-print-directory IR_RUN=build/signoff/mysore_vlpi_vt IR_MAP=build/signoff/own/ir_map_1.2.png ir-map

# LEAKAGE AT THREE CORNERS
# Sign-off reads power at TT. The leakage script reads it at TT, SS and FF on release 1.1's and
# release 1.2's routed netlists, with each one's extracted wires and the workload activity of its
# own sign-off run. The cells that may be swapped must leak at most half as much as in release
# 1.1 at every corner; the check first fails on release 1.1 against itself.
VT_LEAKAGE      = $(VT_DIR)/leakage
LEAKAGE_CORNERS = slow typical fast
ORFS_LEAKAGE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config_handoff.mk \
                  NUM_CORES=$(FLOW_THREADS) $(PNR_VARS) ASAP7_USE_VT="$(VT_FLAVORS)"
VT_LEAKAGE_REPORTS = $(foreach release,1.1 1.2,$(foreach corner,$(LEAKAGE_CORNERS),$(VT_LEAKAGE)/$(release)_$(corner).txt))
leakage_odb      = $(if $(filter 1.1,$(1)),$(ECO_RESULTS)/6_final.odb,$(VT_RESULTS)/6_final.odb)
leakage_spef     = $(if $(filter 1.1,$(1)),$(ECO_ROUTE)/eco.spef,$(VT_ROUTE)/vt.spef)
leakage_run      = build/signoff/$(if $(filter 1.1,$(1)),mysore_vlpi_eco,mysore_vlpi_vt)

.PHONY: vt-leakage
vt-leakage: $(VT_LEAKAGE_REPORTS) scripts/leakage_check.py
	$(PYTHON) scripts/leakage_check.py --before $(filter $(VT_LEAKAGE)/1.1_%,$(VT_LEAKAGE_REPORTS)) \
	    --after $(filter $(VT_LEAKAGE)/1.1_%,$(VT_LEAKAGE_REPORTS)) > $(VT_LEAKAGE)/bad_case.txt; \
	    test $$? -eq 1 || { cat $(VT_LEAKAGE)/bad_case.txt; echo "the check passed release 1.1 against itself"; exit 1; }
	$(PYTHON) scripts/leakage_check.py --before $(filter $(VT_LEAKAGE)/1.1_%,$(VT_LEAKAGE_REPORTS)) \
	    --after $(filter $(VT_LEAKAGE)/1.2_%,$(VT_LEAKAGE_REPORTS)) > $(VT_LEAKAGE)/check.txt; \
	    status=$$?; cat $(VT_LEAKAGE)/check.txt; exit $$status

$(VT_LEAKAGE)/%.txt: scripts/leakage.tcl scripts/cell_class.tcl FORCE
	$(eval release := $(word 1,$(subst _, ,$*)))
	$(eval corner := $(word 2,$(subst _, ,$*)))
	test -f $(call leakage_run,$(release))/activity/activity.tcl || { echo "no sign-off activity for release $(release)"; exit 1; }
	mkdir -p $(VT_LEAKAGE)/log
	LEAKAGE_ODB=$(call leakage_odb,$(release)) LEAKAGE_SPEF=$(call leakage_spef,$(release)) LEAKAGE_CORNER=$(corner) \
	    LEAKAGE_ACTIVITY=$(call leakage_run,$(release))/activity/activity.tcl LEAKAGE_REPORT=$@ \
	    $(ORFS_LEAKAGE) WORK_HOME=$(VT_LEAKAGE)/orfs_$* CORNERS=$(corner) run RUN_SCRIPT=scripts/leakage.tcl \
	    > $(VT_LEAKAGE)/log/$*.log 2>&1 || { tail -20 $(VT_LEAKAGE)/log/$*.log; exit 1; }

# HAND-OFF VIEWS OF RELEASE 1.2
# The release 1.0 recipes on the swapped database, into a folder of their own, with the RVT views
# loaded. make vt-views copies the timing models into views/release-1.2. The abstract is release
# 1.0's, which sign-off holds this one to.
VT_HANDOFF = $(VT_DIR)/handoff

.PHONY: vt-handoff vt-views
vt-handoff: $(VT_GDS)
	$(MAKE) --no-print-directory HANDOFF_DIR=$(VT_HANDOFF) HANDOFF_ODB=$(VT_RESULTS)/6_final.odb HANDOFF_GDS=$(VT_GDS) \
	    VIEWS_PORTS=$(ECO_SYNTH) CHAIN_LOG=$(ECO_ROUTE)/stitch.log BUILT_ONLY=$(BUILT_ONLY) ASAP7_USE_VT="$(VT_FLAVORS)" handoff

vt-views: vt-handoff
	mkdir -p views/release-1.2
	cp $(foreach case,$(HANDOFF_CASES),$(VT_HANDOFF)/mysore_vlpi_$(case).lib) views/release-1.2/

# MODE CHECKS
# Each mode's own constraints on release 1.1 and on the swap, by the flow's timer: setup at SS
# must keep the guard band, and hold and the slew, capacitance and fanout misses must be no worse
# than release 1.1's. The check first fails on release 1.1 against a guard band it cannot keep.
VT_MODES      = func shift
VT_CHECKS     = $(foreach mode,$(VT_MODES),$(VT_ROUTE)/check_$(mode).txt)
ORFS_CHECK    = $(ORFS_VT_FLOW) WORK_HOME=$(VT_DIR)/check/orfs CORNERS="slow fast" run RUN_SCRIPT=flow/vt_check.tcl

.PHONY: vt-check
vt-check: $(VT_CHECKS)
vt: $(VT_GDS) $(VT_CHECKS)

$(VT_DIR)/check/release-1.1_%.txt: $(ECO_GDS) flow/vt_check.tcl $(CONSTRAINTS)
	mkdir -p $(@D)
	CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_SPEF=$(ECO_ROUTE)/eco.spef CHECK_MODE=$* CHECK_REPORT=$@ \
	    $(ORFS_CHECK) RUN_LOG_NAME_STEM=release-1.1_$* > $(VT_DIR)/check/release-1.1_$*.log 2>&1 \
	    || { tail -20 $(VT_DIR)/check/release-1.1_$*.log; rm -f $@; exit 1; }
	grep "^check " $(VT_DIR)/check/release-1.1_$*.log

$(VT_ROUTE)/check_%.txt: $(VT_DIR)/check/release-1.1_%.txt $(VT_GDS)
	CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_SPEF=$(ECO_ROUTE)/eco.spef CHECK_MODE=$* CHECK_REPORT=$(VT_DIR)/check/bad_$*.txt \
	    CHECK_REFERENCE=$< CHECK_GUARD_PS=1000 $(ORFS_CHECK) RUN_LOG_NAME_STEM=bad_$* > $(VT_DIR)/check/bad_$*.log 2>&1; \
	    test $$? -ne 0 && grep -q "under the 1000.0 ps guard band" $(VT_DIR)/check/bad_$*.log \
	    || { tail -20 $(VT_DIR)/check/bad_$*.log; echo "the mode check passed a guard band that release 1.1 misses"; exit 1; }
	CHECK_ODB=$(VT_RESULTS)/6_final.odb CHECK_SPEF=$(VT_ROUTE)/vt.spef CHECK_MODE=$* CHECK_REPORT=$@.new \
	    CHECK_REFERENCE=$< CHECK_GUARD_PS=$(VT_GUARD_PS) $(ORFS_CHECK) RUN_LOG_NAME_STEM=check_$* > $(VT_ROUTE)/check_$*.log 2>&1 \
	    || { tail -20 $(VT_ROUTE)/check_$*.log; exit 1; }
	mv $@.new $@
	grep "^check " $(VT_ROUTE)/check_$*.log

# BOUND WITH EVERY STANDARD CELL AT RVT
# Release 1.1's leakage at TT with the clock tree, flops and port cones at RVT too, which no
# swap under the rules may reach: the floor that the SRAMs leave.
.PHONY: vt-leakage-bound
vt-leakage-bound: scripts/leakage.tcl scripts/cell_class.tcl
	mkdir -p $(VT_LEAKAGE)/log
	LEAKAGE_ODB=$(ECO_RESULTS)/6_final.odb LEAKAGE_SPEF=$(ECO_ROUTE)/eco.spef LEAKAGE_CORNER=typical \
	    LEAKAGE_ACTIVITY=build/signoff/mysore_vlpi_eco/activity/activity.tcl LEAKAGE_REPORT=$(VT_LEAKAGE)/bound_typical.txt \
	    LEAKAGE_BOUND_CLASSES="logic flop hold port clock" \
	    $(ORFS_LEAKAGE) WORK_HOME=$(VT_LEAKAGE)/orfs_bound CORNERS=typical run RUN_SCRIPT=scripts/leakage.tcl \
	    > $(VT_LEAKAGE)/log/bound_typical.log 2>&1 || { tail -20 $(VT_LEAKAGE)/log/bound_typical.log; exit 1; }
	cat $(VT_LEAKAGE)/bound_typical.txt

# PORT ARCS AGAINST RELEASE 1.1
# Each committed timing model of release 1.2 against release 1.1's, arc by arc at the smallest
# slew and load, for the integration notes.
.PHONY: vt-compare-models
vt-compare-models:
	for case in $(HANDOFF_CASES); do echo "$$case"; \
	    $(PYTHON) scripts/compare_models.py views/release-1.1/mysore_vlpi_$$case.lib views/release-1.2/mysore_vlpi_$$case.lib || exit 1; done
