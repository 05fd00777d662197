# RELEASE 2.0: THE 1 GHZ GRADE
# A new implementation of release 1.1's function at 1.0 ns, in release 1.0's outline and pins. The
# release 1.1 patches, and the grade's own RTL change in release-2.0/, are applied to a copy in
# build/1g, and the stages of flow/flow.mk run again on it with GRADE=1g, which reads the grade's
# folders and settings from flow/1g/grade.mk. make 1g-route, for example, routes the grade.
G1_DIR      = build/1g
G1_PATCHES  = $(sort $(wildcard release-2.0/*.patch))
G1_CONFIG   = signoff/mysore_vlpi_1g.toml
G1_STAGES   = synth floorplan place equiv early check-floorplan cts route gds worst-paths hold-classes \
              check-targets handoff scan-flush four-state hit-latency drop-estimate picture
G1_MAKE     = $(MAKE) --no-print-directory GRADE=1g

.PHONY: 1g-sources 1g-lock $(addprefix 1g-,$(G1_STAGES))
1g-sources: $(G1_DIR)/sources

$(G1_DIR)/stamps/sources: $(ECO_DIR)/sources FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO_RTL_LIST) $$(cat $(ECO_RTL_LIST)) $$(ls $(ECO_DIR)/tb/*.sv) $(G1_PATCHES))

$(G1_DIR)/sources: $(G1_DIR)/stamps/sources
	rm -rf $(G1_DIR)/rtl $(G1_DIR)/tb $@
	cp -r $(ECO_DIR)/rtl $(ECO_DIR)/tb $(G1_DIR)/
	for patch in $(G1_PATCHES); do patch -s -p1 -d $(G1_DIR) < $$patch || exit 1; done
	sed 's|^$(ECO_DIR)/rtl/|$(G1_DIR)/rtl/|' $(ECO_RTL_LIST) > $(G1_DIR)/rtl/files.f
	touch $@

# With BUILT_ONLY=1 the copy is not written again, so that a fault planted in it stays.
$(addprefix 1g-,$(G1_STAGES)): 1g-%: $(call built,$(G1_DIR)/sources)
	$(G1_MAKE) $*

# The landing checks hold this configuration's copy of the locked files too.
1g-lock:
	$(SIGNOFF) run $(G1_CONFIG) -j 2 --only lock --out build/signoff/1g_lock

# ROUTED LAYOUT
G1_ROUTE   = $(G1_DIR)/flow/route
G1_RESULTS = $(G1_DIR)/flow/orfs/results/asap7/mysore_vlpi/base
G1_DEF     = $(G1_ROUTE)/mysore_vlpi.def
G1_NETLIST = $(G1_ROUTE)/mysore_vlpi.v

.PHONY: 1g
1g: 1g-gds

# OWN CHECKS ON THE GRADE
# The IR map of the grade is the committed one.
.PHONY: 1g-ir-map 1g-check-floorplan-routed
1g-ir-map:
	$(G1_MAKE) IR_MAP=doc/ir_map_2.0.png ir-map

# The floorplan check reads the placed DEF, and then the routed DEF against the same floorplan.
1g-check-floorplan-routed: $(call built,1g-gds)
	$(PYTHON) scripts/check_floorplan.py --routed --def $(G1_DEF) --config flow/config.mk

# SRAM MARGIN
# The SRAMs have a typical view only, held with a 10% derate. The routed layout is timed again at
# SS with their late delay and checks at 1.5 times the view, and the families of the specification
# show how much room each SRAM path keeps. A report, not a limit.
G1_SRAM_MARGIN = $(G1_DIR)/sram_margin
SRAM_DERATE    = 1.5

.PHONY: 1g-sram-margin
1g-sram-margin: $(call built,1g-gds)
	rm -rf $(G1_SRAM_MARGIN)
	mkdir -p $(G1_SRAM_MARGIN)
	printf '%s\n' 'source constraints/release-2.0/func.sdc' \
	    'set_timing_derate -late $(SRAM_DERATE) -cell_delay $$sram_cells' \
	    'set_timing_derate -late $(SRAM_DERATE) -cell_check $$sram_cells' > $(G1_SRAM_MARGIN)/func.sdc
	MODE=func STAGE_DIR=$(G1_SRAM_MARGIN) STAGE_ODB=5_route.odb $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=flow/1g/config_route.mk NUM_CORES=$(FLOW_THREADS) $(PNR_VARS) SDC_DIR=$(G1_SRAM_MARGIN) CORNERS=slow \
	    run RUN_SCRIPT=flow/worst_paths.tcl RUN_LOG_NAME_STEM=sram_margin > $(G1_SRAM_MARGIN)/paths.log 2>&1 \
	    || { tail -30 $(G1_SRAM_MARGIN)/paths.log; exit 1; }
	grep -A4 "^  [0-9][a-z] \|^  cycle [0-5]" $(G1_SRAM_MARGIN)/worst_paths_func_slow.txt | grep "^  [0-9c]\|^ *[-0-9.]* "

# CLOCK GATING
# Registers loaded under an enable and the clock gates in front of them, on the routed netlist.
# The failure record of BIST_FAIL must sit behind a gate. The check must first fail on a copy of
# the netlist whose record_valid flop is clocked straight from the clock port.
G1_GATING     = $(G1_DIR)/gating
G1_GATING_RUN = $(PYTHON) scripts/clock_gating.py --require 'u_mbist.record_*'

.PHONY: 1g-clock-gating
1g-clock-gating: $(call built,1g-gds)
	rm -rf $(G1_GATING)
	mkdir -p $(G1_GATING)
	sed '/u_mbist\.record_valid\$$/s/\.CLK([^)]*)/.CLK(clk)/' $(G1_NETLIST) > $(G1_GATING)/free_record.v
	grep -q 'u_mbist\.record_valid\$$.*\.CLK(clk)' $(G1_GATING)/free_record.v
	$(G1_GATING_RUN) --netlist $(G1_GATING)/free_record.v > $(G1_GATING)/bad_case.txt; \
	    test $$? -eq 1 && grep -q "^GATING FAIL (u_mbist.record_\*)$$" $(G1_GATING)/bad_case.txt \
	    || { cat $(G1_GATING)/bad_case.txt; echo "the check passed a record flop on a free clock"; exit 1; }
	$(G1_GATING_RUN) --netlist $(G1_NETLIST) > $(G1_GATING)/gating.txt; status=$$?; cat $(G1_GATING)/gating.txt; exit $$status

# LEAKAGE AT THREE CORNERS
# By class, as for release 1.2, on the routed netlist with the hand-off's extracted wires of each
# corner and the workload activity of the grade's sign-off run.
G1_LEAKAGE         = $(G1_DIR)/leakage
G1_LEAKAGE_REPORTS = $(foreach corner,$(LEAKAGE_CORNERS),$(G1_LEAKAGE)/$(corner).txt)
G1_ACTIVITY        = build/signoff/mysore_vlpi_1g/activity/activity.tcl
ORFS_G1_LEAKAGE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/1g/config_handoff.mk \
                     NUM_CORES=$(FLOW_THREADS) $(PNR_VARS)

.PHONY: 1g-leakage
1g-leakage: $(G1_LEAKAGE_REPORTS)
	for report in $^; do head -1 $$report; grep -v "^leakage at" $$report; done

$(G1_LEAKAGE)/%.txt: scripts/leakage.tcl scripts/cell_class.tcl FORCE
	test -f $(G1_ACTIVITY) || { echo "no sign-off activity of the grade"; exit 1; }
	test -f $(G1_DIR)/handoff/mysore_vlpi_$*.spef || { echo "no extracted wires of the grade at $*"; exit 1; }
	mkdir -p $(G1_LEAKAGE)/log
	LEAKAGE_ODB=$(G1_RESULTS)/6_final.odb LEAKAGE_SPEF=$(G1_DIR)/handoff/mysore_vlpi_$*.spef LEAKAGE_CORNER=$* \
	    LEAKAGE_ACTIVITY=$(G1_ACTIVITY) LEAKAGE_REPORT=$@ \
	    $(ORFS_G1_LEAKAGE) WORK_HOME=$(G1_LEAKAGE)/orfs_$* CORNERS=$* run RUN_SCRIPT=scripts/leakage.tcl \
	    > $(G1_LEAKAGE)/log/$*.log 2>&1 || { tail -20 $(G1_LEAKAGE)/log/$*.log; exit 1; }

# HAND-OFF VIEWS OF RELEASE 2.0
# make 1g-views copies the six timing models into views/release-2.0. The abstract is release
# 1.0's, which sign-off holds the grade's to.
.PHONY: 1g-views
1g-views: 1g-handoff
	mkdir -p views/release-2.0
	cp $(foreach case,$(HANDOFF_CASES),$(G1_DIR)/handoff/mysore_vlpi_$(case).lib) views/release-2.0/
