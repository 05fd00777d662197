# RELEASE 3.2: THE FUNCTION MENDED
# Release 3.0's copy of the RTL and testbench with the patches in release-3.2/ applied, built from
# synthesis as a new run of release 3.1's implementation: release 3.0's floorplan and settings with
# the spare stage after global placement. The stages of flow/flow.mk run again with GRADE=fix,
# which reads flow/fix/release.mk.
S32_DIR     = build/fix
S32_PATCHES = $(sort $(wildcard release-3.2/*.patch))
S32_CONFIG  = signoff/mysore_vlpi_fix.toml
S32_STAGES  = synth floorplan place equiv early check-floorplan cts route gds worst-paths hold-classes \
              check-targets check-targets-cases handoff scan-flush four-state hit-latency throughput power-sources drop-estimate \
              picture
S32_MAKE    = $(MAKE) --no-print-directory GRADE=fix

.PHONY: fix-sources fix-lock fix-bench $(addprefix fix-,$(S32_STAGES))
fix-sources: $(S32_DIR)/sources

$(S32_DIR)/stamps/sources: $(C3_DIR)/sources FORCE
	@mkdir -p $(@D)
	$(call stamp,$(C3_DIR)/rtl/files.f $$(cat $(C3_DIR)/rtl/files.f) $$(ls $(C3_DIR)/tb/*.sv) $(S32_PATCHES))

# The patches go on in name order. With none in the folder the copy is release 3.0's.
$(S32_DIR)/sources: $(S32_DIR)/stamps/sources
	rm -rf $(S32_DIR)/rtl $(S32_DIR)/tb $@
	cp -r $(C3_DIR)/rtl $(C3_DIR)/tb $(S32_DIR)/
	for patch in $(S32_PATCHES); do patch -s -p1 -d $(S32_DIR) < $$patch || exit 1; done
	sed 's|^$(C3_DIR)/rtl/|$(S32_DIR)/rtl/|' $(C3_DIR)/rtl/files.f > $(S32_DIR)/rtl/files.f
	touch $@

# With BUILT_ONLY=1 the copy is not written again, so that a fault planted in it stays.
$(addprefix fix-,$(S32_STAGES)): fix-%: $(call built,$(S32_DIR)/sources)
	$(S32_MAKE) $*

fix-lock:
	$(SIGNOFF) run $(S32_CONFIG) -j 2 --only lock --out build/signoff/fix_lock

# FUNCTION OF THE PATCHED COPY
# The landing checks run the bench alone on the copy.
fix-bench: $(S32_DIR)/sources
	$(SIGNOFF) run $(S32_CONFIG) -j 4 --only lock,design,bench --out build/signoff/fix_bench

S32_PLACE   = $(S32_DIR)/flow/place
S32_CTS     = $(S32_DIR)/flow/cts
S32_ROUTE   = $(S32_DIR)/flow/route
S32_RESULTS = $(S32_DIR)/flow/orfs/results/asap7/mysore_vlpi/base
S32_DEF     = $(S32_ROUTE)/mysore_vlpi.def
ORFS_FIX    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/fix/config_route.mk \
              NUM_CORES=$(FLOW_THREADS) $(PNR_VARS)
S32_NETLIST = $(S32_ROUTE)/mysore_vlpi.v

.PHONY: fix
fix: fix-gds

# TESTS OF THE MENDED FAULTS
# Each test that the patches add must fail on release 3.1's RTL, which release 3.0's copy holds,
# and pass on the patched copy. On release 3.1's RTL the resident run must also fall below one
# event a cycle and its hit latency rise above the limit of 7.
S32_MENDED = $(S32_DIR)/mended
S32_TESTS = recount_full_queue inv_vpe_copies clear_bank_rate clear_latency recount_doorbell_wait reset_ports
S32_BENCH = $(addprefix $(S32_DIR)/tb/,sram_fault_pkg.sv fakeram_256x64.sv fakeram_256x128.sv fakeram7_256x34.sv \
              tb_pkg.sv axi_mem.sv axi_monitor.sv mysore_vlpi_tb.sv)

.PHONY: fix-before-after
fix-before-after: $(call built,$(S32_DIR)/sources)
	rm -rf $(S32_MENDED)
	mkdir -p $(S32_MENDED)
	$(PYTHON) scripts/sim_models.py --platform $(FLOW_HOME)/platforms/asap7 --output $(S32_MENDED)/models
	printf '%s\n' $$(cat $(C3_DIR)/rtl/files.f) $(S32_BENCH) $(S32_MENDED)/models/cells.v > $(S32_MENDED)/before.f
	printf '%s\n' $$(cat $(S32_DIR)/rtl/files.f) $(S32_BENCH) $(S32_MENDED)/models/cells.v > $(S32_MENDED)/after.f
	for test in $(S32_TESTS) resident; do \
	    echo +test=$$test > $(S32_MENDED)/$$test.f; \
	    $(call simulate,$(S32_MENDED)/before.f,mysore_vlpi_tb,$(S32_MENDED)/$${test}_before.log,$(S32_MENDED)/$$test.f) & \
	    $(call simulate,$(S32_MENDED)/after.f,mysore_vlpi_tb,$(S32_MENDED)/$${test}_after.log,$(S32_MENDED)/$$test.f) & \
	    wait; \
	done
	for test in $(S32_TESTS); do \
	    grep -m 1 "^TEST $$test FAIL" $(S32_MENDED)/$${test}_before.log \
	        || { echo "$$test did not fail on release 3.1's RTL"; exit 1; }; \
	    grep -qx "TEST $$test PASS" $(S32_MENDED)/$${test}_after.log && grep -qx "BENCH PASS" $(S32_MENDED)/$${test}_after.log \
	        || { tail -5 $(S32_MENDED)/$${test}_after.log; echo "$$test failed on release 3.2's RTL"; exit 1; }; \
	done
	$(PYTHON) scripts/check_rates.py --least resident_events_per_cycle=1.0 $(S32_MENDED)/resident_before.log; test $$? -eq 1
	awk '$$1 == "FIGURE" && $$2 == "hit_latency_cycles" { found = 1; print "release 3.1: hit latency " $$3; exit !($$3 > 7) } \
	    END { if (!found) exit 1 }' $(S32_MENDED)/resident_before.log
	grep -qx "BENCH PASS" $(S32_MENDED)/resident_after.log
	grep -h "^FIGURE resident\|^FIGURE hit" $(S32_MENDED)/resident_after.log

# SPARE CHECK
# As for release 3.1: placed with its four bad copies first, then the repaired tree and the routed
# layout, which also writes the spare list of the hand-off.
S32_SPARES     = $(S32_DIR)/spares
S32_SPARE_LIST = $(S32_PLACE)/spare_list.txt

define s32_spare_case
	$(PYTHON) scripts/spare_cases.py --def $(S32_PLACE)/mysore_vlpi.def --list $(S32_SPARE_LIST) --case $(1) \
	    --output-def $(S32_SPARES)/cases/$(1).def --output-list $(S32_SPARES)/cases/$(1).txt
	$(call spare_check,$(S32_SPARES)/cases/$(1).txt) --def $(S32_SPARES)/cases/$(1).def \
	    > $(S32_SPARES)/cases/$(1).log; test $$? -eq 1 && grep -q "^MISS $(2)" $(S32_SPARES)/cases/$(1).log \
	    || { cat $(S32_SPARES)/cases/$(1).log; echo "the spare check passed the case $(1)"; exit 1; }
	grep -m 1 "^MISS $(2)" $(S32_SPARES)/cases/$(1).log
endef

.PHONY: fix-check-spares fix-check-spares-cts fix-check-spares-routed
fix-check-spares: $(call built,fix-place)
	rm -rf $(S32_SPARES)/cases
	mkdir -p $(S32_SPARES)/cases
	$(call s32_spare_case,joined_output,spare_s05_1: output Y of spare_s05_1_nand2_0 drives net)
	$(call s32_spare_case,missing_cell,spare_b2: no cell spare_b2_xnor2)
	$(call s32_spare_case,moved_group,spare_a3: spare_a3_tiehi is at)
	$(call s32_spare_case,no_column,band column 105.942 to 126.030 um holds 0 full spare groups)
	$(call spare_check,$(S32_SPARE_LIST)) --def $(S32_PLACE)/mysore_vlpi.def > $(S32_SPARES)/placed.txt; \
	    status=$$?; cat $(S32_SPARES)/placed.txt; exit $$status

fix-check-spares-cts: $(call built,fix-cts)
	mkdir -p $(S32_SPARES)
	STAGE_ODB=4_cts.odb STAGE_DEF=$(S32_CTS)/mysore_vlpi.def $(ORFS_FIX) run RUN_SCRIPT=flow/write_stage_def.tcl \
	    RUN_LOG_NAME_STEM=cts_def > $(S32_SPARES)/cts_def.log 2>&1 || { tail -20 $(S32_SPARES)/cts_def.log; exit 1; }
	$(call spare_check,$(S32_SPARE_LIST)) --def $(S32_CTS)/mysore_vlpi.def > $(S32_SPARES)/cts.txt; \
	    status=$$?; cat $(S32_SPARES)/cts.txt; exit $$status

fix-check-spares-routed: $(call built,fix-gds)
	mkdir -p $(S32_SPARES)
	$(call spare_check,$(S32_SPARE_LIST)) --def $(S32_DEF) --write-list $(S32_SPARES)/mysore_vlpi_spares.csv > $(S32_SPARES)/routed.txt; \
	    status=$$?; cat $(S32_SPARES)/routed.txt; exit $$status

# FLOORPLAN CHECK
# Release 3.1's bad copies of the placed layout, then the routed check with its bad case.
S32_CASES = $(S32_DIR)/flow/check/cases
S32_CHECK = $(PYTHON) scripts/check_floorplan.py --config flow/fix/config.mk

define s32_case
	$(PYTHON) scripts/floorplan_cases.py --def $(S32_PLACE)/mysore_vlpi.def --case $(1) --output $(S32_CASES)/$(1).def
	$(S32_CHECK) --def $(S32_CASES)/$(1).def > $(S32_CASES)/$(1).txt; \
	    test $$? -eq 1 && grep -q "^MISS $(2)" $(S32_CASES)/$(1).txt \
	    || { cat $(S32_CASES)/$(1).txt; echo "the check passed the case $(1)"; exit 1; }
	grep "^MISS $(2)" $(S32_CASES)/$(1).txt
endef

.PHONY: fix-check-floorplan-cases fix-check-floorplan-routed
fix-check-floorplan-cases: $(call built,fix-check-floorplan)
	rm -rf $(S32_CASES)
	mkdir -p $(S32_CASES)
	$(call s32_case,wide_die,die 230 x 134.72 um does not fit the slot)
	$(call s32_case,keepout_strap,supply wire on M9 in the keep-out)
	$(call s32_case,swapped_pins,pins on the south edge leave the reference order)
	$(call s32_case,unchained_flop,1 scan flops are on no chain)

fix-check-floorplan-routed: $(call built,fix-gds)
	mkdir -p $(S32_CASES)
	$(PYTHON) scripts/floorplan_cases.py --def $(S32_DEF) --case keepout_wire --output $(S32_CASES)/keepout_wire.def
	$(S32_CHECK) --routed --def $(S32_CASES)/keepout_wire.def > $(S32_CASES)/keepout_wire.txt; \
	    test $$? -eq 1 && grep -q "^MISS net .* is routed on M3 in the keep-out" $(S32_CASES)/keepout_wire.txt \
	    || { cat $(S32_CASES)/keepout_wire.txt; echo "the check passed the case keepout_wire"; exit 1; }
	grep "^MISS net" $(S32_CASES)/keepout_wire.txt
	$(S32_CHECK) --routed --def $(S32_DEF)

# BAND
.PHONY: fix-band
fix-band: $(call built,fix-place)
	$(PYTHON) scripts/band_report.py --def $(S32_PLACE)/mysore_vlpi.def --core-top 142.56
	test ! -f $(S32_DEF) || $(PYTHON) scripts/band_report.py --def $(S32_DEF) --core-top 142.56

# SRAM MARGIN
S32_SRAM_MARGIN = $(S32_DIR)/sram_margin

.PHONY: fix-sram-margin
fix-sram-margin: $(call built,fix-gds)
	rm -rf $(S32_SRAM_MARGIN)
	mkdir -p $(S32_SRAM_MARGIN)
	printf '%s\n' 'source constraints/release-2.0/func.sdc' \
	    'set_timing_derate -late $(SRAM_DERATE) -cell_delay $$sram_cells' \
	    'set_timing_derate -late $(SRAM_DERATE) -cell_check $$sram_cells' > $(S32_SRAM_MARGIN)/func.sdc
	MODE=func STAGE_DIR=$(S32_SRAM_MARGIN) STAGE_ODB=5_route.odb $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=flow/fix/config_route.mk NUM_CORES=$(FLOW_THREADS) $(PNR_VARS) SDC_DIR=$(S32_SRAM_MARGIN) CORNERS=slow \
	    run RUN_SCRIPT=flow/worst_paths.tcl RUN_LOG_NAME_STEM=sram_margin > $(S32_SRAM_MARGIN)/paths.log 2>&1 \
	    || { tail -30 $(S32_SRAM_MARGIN)/paths.log; exit 1; }
	grep -A4 "^  [0-9][a-z] \|^  cycle [0-5]" $(S32_SRAM_MARGIN)/worst_paths_func_slow.txt | grep "^  [0-9c]\|^ *[-0-9.]* "

# CLOCK GATING
S32_GATING = $(S32_DIR)/gating

.PHONY: fix-clock-gating
fix-clock-gating: $(call built,fix-gds)
	rm -rf $(S32_GATING)
	mkdir -p $(S32_GATING)
	sed '/u_mbist\.record_valid\$$/s/\.CLK([^)]*)/.CLK(clk)/' $(S32_NETLIST) > $(S32_GATING)/free_record.v
	grep -q 'u_mbist\.record_valid\$$.*\.CLK(clk)' $(S32_GATING)/free_record.v
	$(G1_GATING_RUN) --netlist $(S32_GATING)/free_record.v > $(S32_GATING)/bad_case.txt; \
	    test $$? -eq 1 && grep -q "^GATING FAIL (u_mbist.record_\*)$$" $(S32_GATING)/bad_case.txt \
	    || { cat $(S32_GATING)/bad_case.txt; echo "the check passed a record flop on a free clock"; exit 1; }
	$(G1_GATING_RUN) --netlist $(S32_NETLIST) > $(S32_GATING)/gating.txt; status=$$?; cat $(S32_GATING)/gating.txt; exit $$status

# BUMP FEEDS
# The generated sources must be release 3.1's, site for site, below their first line.
.PHONY: fix-same-sources
fix-same-sources: fix-power-sources
	tail -n +2 signoff/mysore_vlpi_spare.power.toml > $(S32_PLACE)/spare_sources.toml
	tail -n +2 signoff/mysore_vlpi_fix.power.toml | diff $(S32_PLACE)/spare_sources.toml -

# IR MAP
.PHONY: fix-ir-map
fix-ir-map:
	test -n "$(RUN_NAME)" || { echo "fix-ir-map: name the sign-off run with RUN_NAME"; exit 1; }
	$(S32_MAKE) IR_MAP_ARGS="--run-name $(RUN_NAME)" ir-map

# HAND-OFF VIEWS OF RELEASE 3.2
# The abstract must be release 3.0's. The six timing models are the release's own, and the spare
# list goes with them.
.PHONY: fix-views
fix-views: fix-handoff fix-check-spares-routed
	cmp views/release-3.0/mysore_vlpi.lef $(S32_DIR)/handoff/mysore_vlpi.lef
	mkdir -p views/release-3.2
	cp $(foreach case,$(HANDOFF_CASES),$(S32_DIR)/handoff/mysore_vlpi_$(case).lib) $(S32_SPARES)/mysore_vlpi_spares.csv \
	    views/release-3.2/

# DROP AT EACH SITE
# Against release 3.1's placed layout.
.PHONY: fix-site-drop
fix-site-drop: fix-drop-estimate spare-drop-estimate
	$(PYTHON) scripts/site_drop.py --design $(S32_PLACE) signoff/mysore_vlpi_fix.power.toml \
	    --reference $(S31_PLACE) signoff/mysore_vlpi_spare.power.toml
