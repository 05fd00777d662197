# RELEASE 3.3: RESIDENT CLEARS MERGED IN THE PENDING QUEUE
# Release 3.2's copy of the RTL and testbench with the patches in release-3.3/ applied, built from
# synthesis as a new run of release 3.1's implementation, as release 3.2 is. The stages of
# flow/flow.mk run again with GRADE=clear, which reads flow/clear/release.mk.
S33_DIR     = build/clear
S33_PATCHES = $(sort $(wildcard release-3.3/*.patch))
S33_CONFIG  = signoff/mysore_vlpi_clear.toml
S33_STAGES  = synth floorplan place equiv early check-floorplan cts route gds worst-paths hold-classes \
              check-targets check-targets-cases handoff scan-flush four-state hit-latency throughput power-sources drop-estimate \
              picture
S33_MAKE    = $(MAKE) --no-print-directory GRADE=clear

.PHONY: clear-sources clear-lock clear-bench $(addprefix clear-,$(S33_STAGES))
clear-sources: $(S33_DIR)/sources

$(S33_DIR)/stamps/sources: $(S32_DIR)/sources FORCE
	@mkdir -p $(@D)
	$(call stamp,$(S32_DIR)/rtl/files.f $$(cat $(S32_DIR)/rtl/files.f) $$(ls $(S32_DIR)/tb/*.sv) $(S33_PATCHES))

# The patches go on in name order. With none in the folder the copy is release 3.2's.
$(S33_DIR)/sources: $(S33_DIR)/stamps/sources
	rm -rf $(S33_DIR)/rtl $(S33_DIR)/tb $@
	cp -r $(S32_DIR)/rtl $(S32_DIR)/tb $(S33_DIR)/
	for patch in $(S33_PATCHES); do patch -s -p1 -d $(S33_DIR) < $$patch || exit 1; done
	sed 's|^$(S32_DIR)/rtl/|$(S33_DIR)/rtl/|' $(S32_DIR)/rtl/files.f > $(S33_DIR)/rtl/files.f
	touch $@

# With BUILT_ONLY=1 the copy is not written again, so that a fault planted in it stays.
$(addprefix clear-,$(S33_STAGES)): clear-%: $(call built,$(S33_DIR)/sources)
	$(S33_MAKE) $*

clear-lock:
	$(SIGNOFF) run $(S33_CONFIG) -j 2 --only lock --out build/signoff/clear_lock

# FUNCTION OF THE PATCHED COPY
# The landing checks run the bench alone on the copy.
clear-bench: $(S33_DIR)/sources
	$(SIGNOFF) run $(S33_CONFIG) -j 4 --only lock,design,bench --out build/signoff/clear_bench

S33_PLACE   = $(S33_DIR)/flow/place
S33_CTS     = $(S33_DIR)/flow/cts
S33_ROUTE   = $(S33_DIR)/flow/route
S33_DEF     = $(S33_ROUTE)/mysore_vlpi.def
ORFS_CLEAR  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/clear/config_route.mk \
              NUM_CORES=$(FLOW_THREADS) $(PNR_VARS)
S33_NETLIST = $(S33_ROUTE)/mysore_vlpi.v

.PHONY: clear
clear: clear-gds

# TESTS OF THE MENDED FAULT
# Each test that the patches add must fail on release 3.2's RTL and pass on release 3.3's, both
# with release 3.3's testbench. The resident run must fall below one event a cycle on release
# 3.2's RTL and reach it on release 3.3's.
S33_MENDED = $(S33_DIR)/mended
S33_TESTS  = clear_pending_bank_rate
S33_BENCH  = $(addprefix $(S33_DIR)/tb/,sram_fault_pkg.sv fakeram_256x64.sv fakeram_256x128.sv fakeram7_256x34.sv \
               tb_pkg.sv axi_mem.sv axi_monitor.sv mysore_vlpi_tb.sv)

.PHONY: clear-before-after
clear-before-after: $(call built,$(S33_DIR)/sources)
	rm -rf $(S33_MENDED)
	mkdir -p $(S33_MENDED)
	$(PYTHON) scripts/sim_models.py --platform $(FLOW_HOME)/platforms/asap7 --output $(S33_MENDED)/models
	printf '%s\n' $$(cat $(S32_DIR)/rtl/files.f) $(S33_BENCH) $(S33_MENDED)/models/cells.v > $(S33_MENDED)/before.f
	printf '%s\n' $$(cat $(S33_DIR)/rtl/files.f) $(S33_BENCH) $(S33_MENDED)/models/cells.v > $(S33_MENDED)/after.f
	for test in $(S33_TESTS) resident; do \
	    echo +test=$$test > $(S33_MENDED)/$$test.f; \
	    $(call simulate,$(S33_MENDED)/before.f,mysore_vlpi_tb,$(S33_MENDED)/$${test}_before.log,$(S33_MENDED)/$$test.f) & \
	    $(call simulate,$(S33_MENDED)/after.f,mysore_vlpi_tb,$(S33_MENDED)/$${test}_after.log,$(S33_MENDED)/$$test.f) & \
	    wait; \
	done
	for test in $(S33_TESTS); do \
	    grep -m 1 "^TEST $$test FAIL" $(S33_MENDED)/$${test}_before.log \
	        || { tail -5 $(S33_MENDED)/$${test}_before.log; echo "$$test did not fail on release 3.2's RTL"; exit 1; }; \
	    grep -qx "TEST $$test PASS" $(S33_MENDED)/$${test}_after.log && grep -qx "BENCH PASS" $(S33_MENDED)/$${test}_after.log \
	        || { tail -5 $(S33_MENDED)/$${test}_after.log; echo "$$test failed on release 3.3's RTL"; exit 1; }; \
	done
	awk '$$1 == "FIGURE" && $$2 == "resident_events_per_cycle" { found = 1; print "release 3.2: resident " $$3; exit !($$3 < 1.0) } \
	    END { if (!found) exit 1 }' $(S33_MENDED)/resident_before.log \
	    || { tail -5 $(S33_MENDED)/resident_before.log; echo "the resident run reached one event a cycle on release 3.2's RTL"; exit 1; }
	$(PYTHON) scripts/check_rates.py --least resident_events_per_cycle=1.0 $(S33_MENDED)/resident_after.log
	grep -h "^FIGURE resident\|^FIGURE hit" $(S33_MENDED)/resident_after.log

# SPARE CHECK
# As for release 3.1: placed with its four bad copies first, then the repaired tree and the routed
# layout, which also writes the spare list of the hand-off.
S33_SPARES     = $(S33_DIR)/spares
S33_SPARE_LIST = $(S33_PLACE)/spare_list.txt

define s33_spare_case
	$(PYTHON) scripts/spare_cases.py --def $(S33_PLACE)/mysore_vlpi.def --list $(S33_SPARE_LIST) --case $(1) \
	    --output-def $(S33_SPARES)/cases/$(1).def --output-list $(S33_SPARES)/cases/$(1).txt
	$(call spare_check,$(S33_SPARES)/cases/$(1).txt) --def $(S33_SPARES)/cases/$(1).def \
	    > $(S33_SPARES)/cases/$(1).log; test $$? -eq 1 && grep -q "^MISS $(2)" $(S33_SPARES)/cases/$(1).log \
	    || { cat $(S33_SPARES)/cases/$(1).log; echo "the spare check passed the case $(1)"; exit 1; }
	grep -m 1 "^MISS $(2)" $(S33_SPARES)/cases/$(1).log
endef

.PHONY: clear-check-spares clear-check-spares-cts clear-check-spares-routed
clear-check-spares: $(call built,clear-place)
	rm -rf $(S33_SPARES)/cases
	mkdir -p $(S33_SPARES)/cases
	$(call s33_spare_case,joined_output,spare_s05_1: output Y of spare_s05_1_nand2_0 drives net)
	$(call s33_spare_case,missing_cell,spare_b2: no cell spare_b2_xnor2)
	$(call s33_spare_case,moved_group,spare_a3: spare_a3_tiehi is at)
	$(call s33_spare_case,no_column,band column 105.942 to 126.030 um holds 0 full spare groups)
	$(call spare_check,$(S33_SPARE_LIST)) --def $(S33_PLACE)/mysore_vlpi.def > $(S33_SPARES)/placed.txt; \
	    status=$$?; cat $(S33_SPARES)/placed.txt; exit $$status

clear-check-spares-cts: $(call built,clear-cts)
	mkdir -p $(S33_SPARES)
	STAGE_ODB=4_cts.odb STAGE_DEF=$(S33_CTS)/mysore_vlpi.def $(ORFS_CLEAR) run RUN_SCRIPT=flow/write_stage_def.tcl \
	    RUN_LOG_NAME_STEM=cts_def > $(S33_SPARES)/cts_def.log 2>&1 || { tail -20 $(S33_SPARES)/cts_def.log; exit 1; }
	$(call spare_check,$(S33_SPARE_LIST)) --def $(S33_CTS)/mysore_vlpi.def > $(S33_SPARES)/cts.txt; \
	    status=$$?; cat $(S33_SPARES)/cts.txt; exit $$status

clear-check-spares-routed: $(call built,clear-gds)
	mkdir -p $(S33_SPARES)
	$(call spare_check,$(S33_SPARE_LIST)) --def $(S33_DEF) --write-list $(S33_SPARES)/mysore_vlpi_spares.csv > $(S33_SPARES)/routed.txt; \
	    status=$$?; cat $(S33_SPARES)/routed.txt; exit $$status

# FLOORPLAN CHECK
# Release 3.1's bad copies of the placed layout, then the routed check with its bad case.
S33_CASES = $(S33_DIR)/flow/check/cases
S33_CHECK = $(PYTHON) scripts/check_floorplan.py --config flow/clear/floorplan.mk

define s33_case
	$(PYTHON) scripts/floorplan_cases.py --def $(S33_PLACE)/mysore_vlpi.def --case $(1) --output $(S33_CASES)/$(1).def
	$(S33_CHECK) --def $(S33_CASES)/$(1).def > $(S33_CASES)/$(1).txt; \
	    test $$? -eq 1 && grep -q "^MISS $(2)" $(S33_CASES)/$(1).txt \
	    || { cat $(S33_CASES)/$(1).txt; echo "the check passed the case $(1)"; exit 1; }
	grep "^MISS $(2)" $(S33_CASES)/$(1).txt
endef

.PHONY: clear-check-floorplan-cases clear-check-floorplan-routed
clear-check-floorplan-cases: $(call built,clear-check-floorplan)
	rm -rf $(S33_CASES)
	mkdir -p $(S33_CASES)
	$(call s33_case,wide_die,die 230 x 134.72 um does not fit the slot)
	$(call s33_case,keepout_strap,supply wire on M9 in the keep-out)
	$(call s33_case,swapped_pins,pins on the south edge leave the reference order)
	$(call s33_case,unchained_flop,1 scan flops are on no chain)

clear-check-floorplan-routed: $(call built,clear-gds)
	mkdir -p $(S33_CASES)
	$(PYTHON) scripts/floorplan_cases.py --def $(S33_DEF) --case keepout_wire --output $(S33_CASES)/keepout_wire.def
	$(S33_CHECK) --routed --def $(S33_CASES)/keepout_wire.def > $(S33_CASES)/keepout_wire.txt; \
	    test $$? -eq 1 && grep -q "^MISS net .* is routed on M3 in the keep-out" $(S33_CASES)/keepout_wire.txt \
	    || { cat $(S33_CASES)/keepout_wire.txt; echo "the check passed the case keepout_wire"; exit 1; }
	grep "^MISS net" $(S33_CASES)/keepout_wire.txt
	$(S33_CHECK) --routed --def $(S33_DEF)

# BAND
.PHONY: clear-band
clear-band: $(call built,clear-place)
	$(PYTHON) scripts/band_report.py --def $(S33_PLACE)/mysore_vlpi.def --core-top 142.56
	test ! -f $(S33_DEF) || $(PYTHON) scripts/band_report.py --def $(S33_DEF) --core-top 142.56

# SRAM MARGIN
S33_SRAM_MARGIN = $(S33_DIR)/sram_margin

.PHONY: clear-sram-margin
clear-sram-margin: $(call built,clear-gds)
	rm -rf $(S33_SRAM_MARGIN)
	mkdir -p $(S33_SRAM_MARGIN)
	printf '%s\n' 'source constraints/release-2.0/func.sdc' \
	    'set_timing_derate -late $(SRAM_DERATE) -cell_delay $$sram_cells' \
	    'set_timing_derate -late $(SRAM_DERATE) -cell_check $$sram_cells' > $(S33_SRAM_MARGIN)/func.sdc
	MODE=func STAGE_DIR=$(S33_SRAM_MARGIN) STAGE_ODB=5_route.odb $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=flow/clear/config_route.mk NUM_CORES=$(FLOW_THREADS) $(PNR_VARS) SDC_DIR=$(S33_SRAM_MARGIN) CORNERS=slow \
	    run RUN_SCRIPT=flow/worst_paths.tcl RUN_LOG_NAME_STEM=sram_margin > $(S33_SRAM_MARGIN)/paths.log 2>&1 \
	    || { tail -30 $(S33_SRAM_MARGIN)/paths.log; exit 1; }
	grep -A4 "^  [0-9][a-z] \|^  cycle [0-5]" $(S33_SRAM_MARGIN)/worst_paths_func_slow.txt | grep "^  [0-9c]\|^ *[-0-9.]* "

# CLOCK GATING
S33_GATING = $(S33_DIR)/gating

.PHONY: clear-clock-gating
clear-clock-gating: $(call built,clear-gds)
	rm -rf $(S33_GATING)
	mkdir -p $(S33_GATING)
	sed '/u_mbist\.record_valid\$$/s/\.CLK([^)]*)/.CLK(clk)/' $(S33_NETLIST) > $(S33_GATING)/free_record.v
	grep -q 'u_mbist\.record_valid\$$.*\.CLK(clk)' $(S33_GATING)/free_record.v
	$(G1_GATING_RUN) --netlist $(S33_GATING)/free_record.v > $(S33_GATING)/bad_case.txt; \
	    test $$? -eq 1 && grep -q "^GATING FAIL (u_mbist.record_\*)$$" $(S33_GATING)/bad_case.txt \
	    || { cat $(S33_GATING)/bad_case.txt; echo "the check passed a record flop on a free clock"; exit 1; }
	$(G1_GATING_RUN) --netlist $(S33_NETLIST) > $(S33_GATING)/gating.txt; status=$$?; cat $(S33_GATING)/gating.txt; exit $$status

# BUMP FEEDS
# The generated sources must be release 3.2's, site for site, below their first line.
.PHONY: clear-same-sources
clear-same-sources: clear-power-sources
	tail -n +2 signoff/mysore_vlpi_fix.power.toml > $(S33_PLACE)/fix_sources.toml
	tail -n +2 signoff/mysore_vlpi_clear.power.toml | diff $(S33_PLACE)/fix_sources.toml -

# IR MAP
.PHONY: clear-ir-map
clear-ir-map:
	test -n "$(RUN_NAME)" || { echo "clear-ir-map: name the sign-off run with RUN_NAME"; exit 1; }
	$(S33_MAKE) IR_MAP_ARGS="--run-name $(RUN_NAME)" ir-map

# HAND-OFF VIEWS OF RELEASE 3.3
# The abstract must be release 3.0's. The six timing models are the release's own, and the spare
# list goes with them.
.PHONY: clear-views
clear-views: clear-handoff clear-check-spares-routed
	cmp views/release-3.0/mysore_vlpi.lef $(S33_DIR)/handoff/mysore_vlpi.lef
	mkdir -p views/release-3.3
	cp $(foreach case,$(HANDOFF_CASES),$(S33_DIR)/handoff/mysore_vlpi_$(case).lib) $(S33_SPARES)/mysore_vlpi_spares.csv \
	    views/release-3.3/

# DROP AT EACH SITE
# Against release 3.2's placed layout.
.PHONY: clear-site-drop
clear-site-drop: clear-drop-estimate fix-drop-estimate
	$(PYTHON) scripts/site_drop.py --design $(S33_PLACE) signoff/mysore_vlpi_clear.power.toml \
	    --reference $(S32_PLACE) signoff/mysore_vlpi_fix.power.toml
