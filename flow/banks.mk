# RELEASE 3.4: PENDING BANKS SERVED APART
# Release 3.3's copy of the RTL and testbench with the patches in release-3.4/ applied, built from
# synthesis as a new run of release 3.1's implementation, as release 3.3 is. The stages of
# flow/flow.mk run again with GRADE=banks, which reads flow/banks/release.mk.
S34_DIR     = build/banks
S34_PATCHES = $(sort $(wildcard release-3.4/*.patch))
S34_CONFIG  = signoff/mysore_vlpi_banks.toml
S34_STAGES  = synth floorplan place equiv early check-floorplan cts route gds worst-paths hold-classes \
              check-targets check-targets-cases handoff scan-flush four-state hit-latency throughput power-sources drop-estimate \
              picture
S34_MAKE    = $(MAKE) --no-print-directory GRADE=banks

.PHONY: banks-sources banks-lock banks-bench $(addprefix banks-,$(S34_STAGES))
banks-sources: $(S34_DIR)/sources

$(S34_DIR)/stamps/sources: $(S33_DIR)/sources FORCE
	@mkdir -p $(@D)
	$(call stamp,$(S33_DIR)/rtl/files.f $$(cat $(S33_DIR)/rtl/files.f) $$(ls $(S33_DIR)/tb/*.sv) $(S34_PATCHES))

# The patches go on in name order. With none in the folder the copy is release 3.3's.
$(S34_DIR)/sources: $(S34_DIR)/stamps/sources
	rm -rf $(S34_DIR)/rtl $(S34_DIR)/tb $@
	cp -r $(S33_DIR)/rtl $(S33_DIR)/tb $(S34_DIR)/
	for patch in $(S34_PATCHES); do patch -s -p1 -d $(S34_DIR) < $$patch || exit 1; done
	sed 's|^$(S33_DIR)/rtl/|$(S34_DIR)/rtl/|' $(S33_DIR)/rtl/files.f > $(S34_DIR)/rtl/files.f
	touch $@

# With BUILT_ONLY=1 the copy is not written again, so that a fault planted in it stays.
$(addprefix banks-,$(S34_STAGES)): banks-%: $(call built,$(S34_DIR)/sources)
	$(S34_MAKE) $*

banks-lock:
	$(SIGNOFF) run $(S34_CONFIG) -j 2 --only lock --out build/signoff/banks_lock

# FUNCTION OF THE PATCHED COPY
# The landing checks run the bench alone on the copy.
banks-bench: $(S34_DIR)/sources
	$(SIGNOFF) run $(S34_CONFIG) -j 4 --only lock,design,bench --out build/signoff/banks_bench

S34_PLACE   = $(S34_DIR)/flow/place
S34_CTS     = $(S34_DIR)/flow/cts
S34_ROUTE   = $(S34_DIR)/flow/route
S34_DEF     = $(S34_ROUTE)/mysore_vlpi.def
ORFS_BANKS  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/banks/config_route.mk \
              NUM_CORES=$(FLOW_THREADS) $(PNR_VARS)
S34_NETLIST = $(S34_ROUTE)/mysore_vlpi.v

.PHONY: banks
banks: banks-gds

# TESTS OF THE MENDED FAULT
# Each test that the patches add must fail on release 3.3's RTL and pass on release 3.4's, both
# with release 3.4's testbench. The resident run must fall below one event a cycle on release
# 3.3's RTL and pass on release 3.4's, where every stream but the one-bank stream reaches it. Two
# streams are listed misses: their tests fail on both, and their figures are printed. Non-resident
# events at random over two banks ask each bank for its full rate, which no queue lifts. Resident
# clears to random words of one bank run at 0.559 because the sixteen places hold too few of the
# bank's words for clears to merge into, and the resident figure takes that stream.
S34_MENDED = $(S34_DIR)/mended
S34_TESTS  = clear_random_banks event_random_banks clear_eight_vpes_one_word
S34_MISSES = event_two_banks clear_one_bank_words
S34_BENCH  = $(addprefix $(S34_DIR)/tb/,sram_fault_pkg.sv fakeram_256x64.sv fakeram_256x128.sv fakeram7_256x34.sv \
               tb_pkg.sv axi_mem.sv axi_monitor.sv mysore_vlpi_tb.sv)

.PHONY: banks-before-after
banks-before-after: $(call built,$(S34_DIR)/sources)
	rm -rf $(S34_MENDED)
	mkdir -p $(S34_MENDED)
	$(PYTHON) scripts/sim_models.py --platform $(FLOW_HOME)/platforms/asap7 --output $(S34_MENDED)/models
	printf '%s\n' $$(cat $(S33_DIR)/rtl/files.f) $(S34_BENCH) $(S34_MENDED)/models/cells.v > $(S34_MENDED)/before.f
	printf '%s\n' $$(cat $(S34_DIR)/rtl/files.f) $(S34_BENCH) $(S34_MENDED)/models/cells.v > $(S34_MENDED)/after.f
	for test in $(S34_TESTS) $(S34_MISSES) resident; do \
	    echo +test=$$test > $(S34_MENDED)/$$test.f; \
	    $(call simulate,$(S34_MENDED)/before.f,mysore_vlpi_tb,$(S34_MENDED)/$${test}_before.log,$(S34_MENDED)/$$test.f) & \
	    $(call simulate,$(S34_MENDED)/after.f,mysore_vlpi_tb,$(S34_MENDED)/$${test}_after.log,$(S34_MENDED)/$$test.f) & \
	    wait; \
	done
	for test in $(S34_TESTS) $(S34_MISSES); do \
	    grep -m 1 "^TEST $$test FAIL" $(S34_MENDED)/$${test}_before.log \
	        || { tail -5 $(S34_MENDED)/$${test}_before.log; echo "$$test did not fail on release 3.3's RTL"; exit 1; }; \
	done
	for test in $(S34_TESTS); do \
	    grep -qx "TEST $$test PASS" $(S34_MENDED)/$${test}_after.log && grep -qx "BENCH PASS" $(S34_MENDED)/$${test}_after.log \
	        || { tail -5 $(S34_MENDED)/$${test}_after.log; echo "$$test failed on release 3.4's RTL"; exit 1; }; \
	done
	for test in $(S34_MISSES); do \
	    grep -m 1 "^TEST $$test FAIL" $(S34_MENDED)/$${test}_after.log \
	        || { tail -5 $(S34_MENDED)/$${test}_after.log; echo "$$test, a listed miss, passed on release 3.4's RTL"; exit 1; }; \
	    grep -m 1 "^FIGURE " $(S34_MENDED)/$${test}_after.log | sed 's/^FIGURE/listed miss on release 3.4:/' | grep . \
	        || { echo "$$test printed no figure on release 3.4's RTL"; exit 1; }; \
	done
	awk '/^resident streams but the one-bank stream: lowest / { found = 1; print "release 3.3: resident " $$8; exit !($$8 < 1.0) } \
	    END { if (!found) exit 1 }' $(S34_MENDED)/resident_before.log \
	    || { tail -5 $(S34_MENDED)/resident_before.log; echo "the resident run reached one event a cycle on release 3.3's RTL"; exit 1; }
	grep -qx "BENCH PASS" $(S34_MENDED)/resident_after.log \
	    || { tail -5 $(S34_MENDED)/resident_after.log; echo "the resident run failed on release 3.4's RTL"; exit 1; }
	grep -h "^FIGURE resident\|^FIGURE hit\|^resident streams but" $(S34_MENDED)/resident_after.log

# SPARE CHECK
# As for release 3.1: placed with its four bad copies first, then the repaired tree and the routed
# layout, which also writes the spare list of the hand-off.
S34_SPARES     = $(S34_DIR)/spares
S34_SPARE_LIST = $(S34_PLACE)/spare_list.txt

define s34_spare_case
	$(PYTHON) scripts/spare_cases.py --def $(S34_PLACE)/mysore_vlpi.def --list $(S34_SPARE_LIST) --case $(1) \
	    --output-def $(S34_SPARES)/cases/$(1).def --output-list $(S34_SPARES)/cases/$(1).txt
	$(call spare_check,$(S34_SPARES)/cases/$(1).txt) --def $(S34_SPARES)/cases/$(1).def \
	    > $(S34_SPARES)/cases/$(1).log; test $$? -eq 1 && grep -q "^MISS $(2)" $(S34_SPARES)/cases/$(1).log \
	    || { cat $(S34_SPARES)/cases/$(1).log; echo "the spare check passed the case $(1)"; exit 1; }
	grep -m 1 "^MISS $(2)" $(S34_SPARES)/cases/$(1).log
endef

.PHONY: banks-check-spares banks-check-spares-cts banks-check-spares-routed
banks-check-spares: $(call built,banks-place)
	rm -rf $(S34_SPARES)/cases
	mkdir -p $(S34_SPARES)/cases
	$(call s34_spare_case,joined_output,spare_s05_1: output Y of spare_s05_1_nand2_0 drives net)
	$(call s34_spare_case,missing_cell,spare_b2: no cell spare_b2_xnor2)
	$(call s34_spare_case,moved_group,spare_a3: spare_a3_tiehi is at)
	$(call s34_spare_case,no_column,band column 105.942 to 126.030 um holds 0 full spare groups)
	$(call spare_check,$(S34_SPARE_LIST)) --def $(S34_PLACE)/mysore_vlpi.def > $(S34_SPARES)/placed.txt; \
	    status=$$?; cat $(S34_SPARES)/placed.txt; exit $$status

banks-check-spares-cts: $(call built,banks-cts)
	mkdir -p $(S34_SPARES)
	STAGE_ODB=4_cts.odb STAGE_DEF=$(S34_CTS)/mysore_vlpi.def $(ORFS_BANKS) run RUN_SCRIPT=flow/write_stage_def.tcl \
	    RUN_LOG_NAME_STEM=cts_def > $(S34_SPARES)/cts_def.log 2>&1 || { tail -20 $(S34_SPARES)/cts_def.log; exit 1; }
	$(call spare_check,$(S34_SPARE_LIST)) --def $(S34_CTS)/mysore_vlpi.def > $(S34_SPARES)/cts.txt; \
	    status=$$?; cat $(S34_SPARES)/cts.txt; exit $$status

banks-check-spares-routed: $(call built,banks-gds)
	mkdir -p $(S34_SPARES)
	$(call spare_check,$(S34_SPARE_LIST)) --def $(S34_DEF) --write-list $(S34_SPARES)/mysore_vlpi_spares.csv > $(S34_SPARES)/routed.txt; \
	    status=$$?; cat $(S34_SPARES)/routed.txt; exit $$status

# FLOORPLAN CHECK
# Release 3.1's bad copies of the placed layout, then the routed check with its bad case.
S34_CASES = $(S34_DIR)/flow/check/cases
S34_CHECK = $(PYTHON) scripts/check_floorplan.py --config flow/banks/floorplan.mk

define s34_case
	$(PYTHON) scripts/floorplan_cases.py --def $(S34_PLACE)/mysore_vlpi.def --case $(1) --output $(S34_CASES)/$(1).def
	$(S34_CHECK) --def $(S34_CASES)/$(1).def > $(S34_CASES)/$(1).txt; \
	    test $$? -eq 1 && grep -q "^MISS $(2)" $(S34_CASES)/$(1).txt \
	    || { cat $(S34_CASES)/$(1).txt; echo "the check passed the case $(1)"; exit 1; }
	grep "^MISS $(2)" $(S34_CASES)/$(1).txt
endef

.PHONY: banks-check-floorplan-cases banks-check-floorplan-routed
banks-check-floorplan-cases: $(call built,banks-check-floorplan)
	rm -rf $(S34_CASES)
	mkdir -p $(S34_CASES)
	$(call s34_case,wide_die,die 230 x 134.72 um does not fit the slot)
	$(call s34_case,keepout_strap,supply wire on M9 in the keep-out)
	$(call s34_case,swapped_pins,pins on the south edge leave the reference order)
	$(call s34_case,unchained_flop,1 scan flops are on no chain)

banks-check-floorplan-routed: $(call built,banks-gds)
	mkdir -p $(S34_CASES)
	$(PYTHON) scripts/floorplan_cases.py --def $(S34_DEF) --case keepout_wire --output $(S34_CASES)/keepout_wire.def
	$(S34_CHECK) --routed --def $(S34_CASES)/keepout_wire.def > $(S34_CASES)/keepout_wire.txt; \
	    test $$? -eq 1 && grep -q "^MISS net .* is routed on M3 in the keep-out" $(S34_CASES)/keepout_wire.txt \
	    || { cat $(S34_CASES)/keepout_wire.txt; echo "the check passed the case keepout_wire"; exit 1; }
	grep "^MISS net" $(S34_CASES)/keepout_wire.txt
	$(S34_CHECK) --routed --def $(S34_DEF)

# BAND
.PHONY: banks-band
banks-band: $(call built,banks-place)
	$(PYTHON) scripts/band_report.py --def $(S34_PLACE)/mysore_vlpi.def --core-top 142.56
	test ! -f $(S34_DEF) || $(PYTHON) scripts/band_report.py --def $(S34_DEF) --core-top 142.56

# SRAM MARGIN
S34_SRAM_MARGIN = $(S34_DIR)/sram_margin

.PHONY: banks-sram-margin
banks-sram-margin: $(call built,banks-gds)
	rm -rf $(S34_SRAM_MARGIN)
	mkdir -p $(S34_SRAM_MARGIN)
	printf '%s\n' 'source constraints/release-2.0/func.sdc' \
	    'set_timing_derate -late $(SRAM_DERATE) -cell_delay $$sram_cells' \
	    'set_timing_derate -late $(SRAM_DERATE) -cell_check $$sram_cells' > $(S34_SRAM_MARGIN)/func.sdc
	MODE=func STAGE_DIR=$(S34_SRAM_MARGIN) STAGE_ODB=5_route.odb $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=flow/banks/config_route.mk NUM_CORES=$(FLOW_THREADS) $(PNR_VARS) SDC_DIR=$(S34_SRAM_MARGIN) CORNERS=slow \
	    run RUN_SCRIPT=flow/worst_paths.tcl RUN_LOG_NAME_STEM=sram_margin > $(S34_SRAM_MARGIN)/paths.log 2>&1 \
	    || { tail -30 $(S34_SRAM_MARGIN)/paths.log; exit 1; }
	grep -A4 "^  [0-9][a-z] \|^  cycle [0-5]" $(S34_SRAM_MARGIN)/worst_paths_func_slow.txt | grep "^  [0-9c]\|^ *[-0-9.]* "

# CLOCK GATING
S34_GATING = $(S34_DIR)/gating

.PHONY: banks-clock-gating
banks-clock-gating: $(call built,banks-gds)
	rm -rf $(S34_GATING)
	mkdir -p $(S34_GATING)
	sed '/u_mbist\.record_valid\$$/s/\.CLK([^)]*)/.CLK(clk)/' $(S34_NETLIST) > $(S34_GATING)/free_record.v
	grep -q 'u_mbist\.record_valid\$$.*\.CLK(clk)' $(S34_GATING)/free_record.v
	$(G1_GATING_RUN) --netlist $(S34_GATING)/free_record.v > $(S34_GATING)/bad_case.txt; \
	    test $$? -eq 1 && grep -q "^GATING FAIL (u_mbist.record_\*)$$" $(S34_GATING)/bad_case.txt \
	    || { cat $(S34_GATING)/bad_case.txt; echo "the check passed a record flop on a free clock"; exit 1; }
	$(G1_GATING_RUN) --netlist $(S34_NETLIST) > $(S34_GATING)/gating.txt; status=$$?; cat $(S34_GATING)/gating.txt; exit $$status

# BUMP FEEDS
# The generated sources must be release 3.3's, site for site, below their first line.
.PHONY: banks-same-sources
banks-same-sources: banks-power-sources
	tail -n +2 signoff/mysore_vlpi_clear.power.toml > $(S34_PLACE)/clear_sources.toml
	tail -n +2 signoff/mysore_vlpi_banks.power.toml | diff $(S34_PLACE)/clear_sources.toml -

# IR MAP
.PHONY: banks-ir-map
banks-ir-map:
	test -n "$(RUN_NAME)" || { echo "banks-ir-map: name the sign-off run with RUN_NAME"; exit 1; }
	$(S34_MAKE) IR_MAP_ARGS="--run-name $(RUN_NAME)" ir-map

# HAND-OFF VIEWS OF RELEASE 3.4
# The abstract must be release 3.0's. The six timing models are the release's own, and the spare
# list goes with them.
.PHONY: banks-views
banks-views: banks-handoff banks-check-spares-routed
	cmp views/release-3.0/mysore_vlpi.lef $(S34_DIR)/handoff/mysore_vlpi.lef
	mkdir -p views/release-3.4
	cp $(foreach case,$(HANDOFF_CASES),$(S34_DIR)/handoff/mysore_vlpi_$(case).lib) $(S34_SPARES)/mysore_vlpi_spares.csv \
	    views/release-3.4/

# DROP AT EACH SITE
# Against release 3.3's placed layout.
.PHONY: banks-site-drop
banks-site-drop: banks-drop-estimate clear-drop-estimate
	$(PYTHON) scripts/site_drop.py --design $(S34_PLACE) signoff/mysore_vlpi_banks.power.toml \
	    --reference $(S33_PLACE) signoff/mysore_vlpi_clear.power.toml
