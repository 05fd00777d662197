# RELEASE 3.1: SPARE CELLS FOR METAL-ONLY CHANGES
# Release 3.0's copy of the RTL and its settings, with spare groups placed after global placement.
# The stages of flow/flow.mk run again with GRADE=spare, which reads flow/spare/release.mk.
S31_DIR     = build/spare
S31_CONFIG  = signoff/mysore_vlpi_spare.toml
S31_STAGES  = synth floorplan place equiv early check-floorplan cts route gds worst-paths hold-classes \
              check-targets check-targets-cases handoff scan-flush four-state hit-latency power-sources drop-estimate picture
S31_MAKE    = $(MAKE) --no-print-directory GRADE=spare

.PHONY: spare-sources spare-lock $(addprefix spare-,$(S31_STAGES))
spare-sources: $(S31_DIR)/sources

$(S31_DIR)/stamps/sources: $(C3_DIR)/sources FORCE
	@mkdir -p $(@D)
	$(call stamp,$(C3_DIR)/rtl/files.f $$(cat $(C3_DIR)/rtl/files.f) $$(ls $(C3_DIR)/tb/*.sv))

$(S31_DIR)/sources: $(S31_DIR)/stamps/sources
	rm -rf $(S31_DIR)/rtl $(S31_DIR)/tb $@
	cp -r $(C3_DIR)/rtl $(C3_DIR)/tb $(S31_DIR)/
	sed 's|^$(C3_DIR)/rtl/|$(S31_DIR)/rtl/|' $(C3_DIR)/rtl/files.f > $(S31_DIR)/rtl/files.f
	touch $@

# With BUILT_ONLY=1 the copy is not written again, so that a fault planted in it stays.
$(addprefix spare-,$(S31_STAGES)): spare-%: $(call built,$(S31_DIR)/sources)
	$(S31_MAKE) $*

spare-lock:
	$(SIGNOFF) run $(S31_CONFIG) -j 2 --only lock --out build/signoff/spare_lock

S31_PLACE   = $(S31_DIR)/flow/place
S31_CTS     = $(S31_DIR)/flow/cts
S31_ROUTE   = $(S31_DIR)/flow/route
S31_RESULTS = $(S31_DIR)/flow/orfs/results/asap7/mysore_vlpi/base
S31_DEF     = $(S31_ROUTE)/mysore_vlpi.def
ORFS_SPARE  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/spare/config_route.mk \
              NUM_CORES=$(FLOW_THREADS) $(PNR_VARS)
S31_NETLIST = $(S31_ROUTE)/mysore_vlpi.v

.PHONY: spare
spare: spare-gds

# SYNTHESIS
# Release 3.1 takes release 3.0's netlist byte for byte.
.PHONY: spare-same-netlist
spare-same-netlist: spare-synth compact-synth
	cmp $(C3_DIR)/flow/synth/mysore_vlpi.v $(S31_DIR)/flow/synth/mysore_vlpi.v
	sha256sum $(S31_DIR)/flow/synth/mysore_vlpi.v

# SPARE CHECK
# After placement, after the tree's repair and after routing: every group present, of its cells,
# on its place, with its inputs on its ties and its outputs open, a line of groups in every column
# of the band, none in the keep-out or a halo, and a full group within 20 um of every logic cell.
# On the placed layout the check must first fail on four bad copies.
S31_SPARES     = $(S31_DIR)/spares
S31_SPARE_LIST = $(S31_PLACE)/spare_list.txt
SPARE_LEFS     = $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a \
                     fakeram_256x64 fakeram_256x128 fakeram7_256x34,--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)
spare_check    = $(PYTHON) scripts/check_spares.py --list $(1) $(SPARE_LEFS) \
                 --halo 1.08 0.54 --distance 20 --pitch 20 --tolerance 4 --core 1.08 2.16 213.084 142.56

define spare_case
	$(PYTHON) scripts/spare_cases.py --def $(S31_PLACE)/mysore_vlpi.def --list $(S31_SPARE_LIST) --case $(1) \
	    --output-def $(S31_SPARES)/cases/$(1).def --output-list $(S31_SPARES)/cases/$(1).txt
	$(call spare_check,$(S31_SPARES)/cases/$(1).txt) --def $(S31_SPARES)/cases/$(1).def \
	    > $(S31_SPARES)/cases/$(1).log; test $$? -eq 1 && grep -q "^MISS $(2)" $(S31_SPARES)/cases/$(1).log \
	    || { cat $(S31_SPARES)/cases/$(1).log; echo "the spare check passed the case $(1)"; exit 1; }
	grep -m 1 "^MISS $(2)" $(S31_SPARES)/cases/$(1).log
endef

.PHONY: spare-check-spares spare-check-spares-cts spare-check-spares-routed
spare-check-spares: $(call built,spare-place)
	rm -rf $(S31_SPARES)/cases
	mkdir -p $(S31_SPARES)/cases
	$(call spare_case,joined_output,spare_s05_1: output Y of spare_s05_1_nand2_0 drives net)
	$(call spare_case,missing_cell,spare_b2: no cell spare_b2_xnor2)
	$(call spare_case,moved_group,spare_a3: spare_a3_tiehi is at)
	$(call spare_case,no_column,band column 105.942 to 126.030 um holds 0 full spare groups)
	$(call spare_check,$(S31_SPARE_LIST)) --def $(S31_PLACE)/mysore_vlpi.def > $(S31_SPARES)/placed.txt; \
	    status=$$?; cat $(S31_SPARES)/placed.txt; exit $$status

# The repaired tree's database is written as a DEF for the check.
spare-check-spares-cts: $(call built,spare-cts)
	mkdir -p $(S31_SPARES)
	STAGE_ODB=4_cts.odb STAGE_DEF=$(S31_CTS)/mysore_vlpi.def $(ORFS_SPARE) run RUN_SCRIPT=flow/write_stage_def.tcl \
	    RUN_LOG_NAME_STEM=cts_def > $(S31_SPARES)/cts_def.log 2>&1 || { tail -20 $(S31_SPARES)/cts_def.log; exit 1; }
	$(call spare_check,$(S31_SPARE_LIST)) --def $(S31_CTS)/mysore_vlpi.def > $(S31_SPARES)/cts.txt; \
	    status=$$?; cat $(S31_SPARES)/cts.txt; exit $$status

# After routing the check also writes the spare list of the hand-off.
spare-check-spares-routed: $(call built,spare-gds)
	mkdir -p $(S31_SPARES)
	$(call spare_check,$(S31_SPARE_LIST)) --def $(S31_DEF) --write-list $(S31_SPARES)/mysore_vlpi_spares.csv > $(S31_SPARES)/routed.txt; \
	    status=$$?; cat $(S31_SPARES)/routed.txt; exit $$status

# FLOORPLAN CHECK
# Release 3.0's bad copies of the placed layout, and one with a functional flop taken off its
# chain, which the chain check must still fail beside the unused spare flops. Then the routed
# check with its bad case.
S31_CASES = $(S31_DIR)/flow/check/cases
S31_CHECK = $(PYTHON) scripts/check_floorplan.py --config flow/spare/config.mk

define s31_case
	$(PYTHON) scripts/floorplan_cases.py --def $(S31_PLACE)/mysore_vlpi.def --case $(1) --output $(S31_CASES)/$(1).def
	$(S31_CHECK) --def $(S31_CASES)/$(1).def > $(S31_CASES)/$(1).txt; \
	    test $$? -eq 1 && grep -q "^MISS $(2)" $(S31_CASES)/$(1).txt \
	    || { cat $(S31_CASES)/$(1).txt; echo "the check passed the case $(1)"; exit 1; }
	grep "^MISS $(2)" $(S31_CASES)/$(1).txt
endef

.PHONY: spare-check-floorplan-cases spare-check-floorplan-routed
spare-check-floorplan-cases: $(call built,spare-check-floorplan)
	rm -rf $(S31_CASES)
	mkdir -p $(S31_CASES)
	$(call s31_case,wide_die,die 230 x 134.72 um does not fit the slot)
	$(call s31_case,keepout_strap,supply wire on M9 in the keep-out)
	$(call s31_case,swapped_pins,pins on the south edge leave the reference order)
	$(call s31_case,unchained_flop,1 scan flops are on no chain)

spare-check-floorplan-routed: $(call built,spare-gds)
	mkdir -p $(S31_CASES)
	$(PYTHON) scripts/floorplan_cases.py --def $(S31_DEF) --case keepout_wire --output $(S31_CASES)/keepout_wire.def
	$(S31_CHECK) --routed --def $(S31_CASES)/keepout_wire.def > $(S31_CASES)/keepout_wire.txt; \
	    test $$? -eq 1 && grep -q "^MISS net .* is routed on M3 in the keep-out" $(S31_CASES)/keepout_wire.txt \
	    || { cat $(S31_CASES)/keepout_wire.txt; echo "the check passed the case keepout_wire"; exit 1; }
	grep "^MISS net" $(S31_CASES)/keepout_wire.txt
	$(S31_CHECK) --routed --def $(S31_DEF)

# BAND
.PHONY: spare-band
spare-band: $(call built,spare-place)
	$(PYTHON) scripts/band_report.py --def $(S31_PLACE)/mysore_vlpi.def --core-top 142.56
	test ! -f $(S31_DEF) || $(PYTHON) scripts/band_report.py --def $(S31_DEF) --core-top 142.56

# SRAM MARGIN
S31_SRAM_MARGIN = $(S31_DIR)/sram_margin

.PHONY: spare-sram-margin
spare-sram-margin: $(call built,spare-gds)
	rm -rf $(S31_SRAM_MARGIN)
	mkdir -p $(S31_SRAM_MARGIN)
	printf '%s\n' 'source constraints/release-2.0/func.sdc' \
	    'set_timing_derate -late $(SRAM_DERATE) -cell_delay $$sram_cells' \
	    'set_timing_derate -late $(SRAM_DERATE) -cell_check $$sram_cells' > $(S31_SRAM_MARGIN)/func.sdc
	MODE=func STAGE_DIR=$(S31_SRAM_MARGIN) STAGE_ODB=5_route.odb $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=flow/spare/config_route.mk NUM_CORES=$(FLOW_THREADS) $(PNR_VARS) SDC_DIR=$(S31_SRAM_MARGIN) CORNERS=slow \
	    run RUN_SCRIPT=flow/worst_paths.tcl RUN_LOG_NAME_STEM=sram_margin > $(S31_SRAM_MARGIN)/paths.log 2>&1 \
	    || { tail -30 $(S31_SRAM_MARGIN)/paths.log; exit 1; }
	grep -A4 "^  [0-9][a-z] \|^  cycle [0-5]" $(S31_SRAM_MARGIN)/worst_paths_func_slow.txt | grep "^  [0-9c]\|^ *[-0-9.]* "

# CLOCK GATING
S31_GATING = $(S31_DIR)/gating

.PHONY: spare-clock-gating
spare-clock-gating: $(call built,spare-gds)
	rm -rf $(S31_GATING)
	mkdir -p $(S31_GATING)
	sed '/u_mbist\.record_valid\$$/s/\.CLK([^)]*)/.CLK(clk)/' $(S31_NETLIST) > $(S31_GATING)/free_record.v
	grep -q 'u_mbist\.record_valid\$$.*\.CLK(clk)' $(S31_GATING)/free_record.v
	$(G1_GATING_RUN) --netlist $(S31_GATING)/free_record.v > $(S31_GATING)/bad_case.txt; \
	    test $$? -eq 1 && grep -q "^GATING FAIL (u_mbist.record_\*)$$" $(S31_GATING)/bad_case.txt \
	    || { cat $(S31_GATING)/bad_case.txt; echo "the check passed a record flop on a free clock"; exit 1; }
	$(G1_GATING_RUN) --netlist $(S31_NETLIST) > $(S31_GATING)/gating.txt; status=$$?; cat $(S31_GATING)/gating.txt; exit $$status

# BUMP FEEDS
# The generated sources must be release 3.0's, site for site, below their first line.
.PHONY: spare-same-sources
spare-same-sources: spare-power-sources
	tail -n +2 signoff/mysore_vlpi_compact.power.toml > $(S31_PLACE)/compact_sources.toml
	tail -n +2 signoff/mysore_vlpi_spare.power.toml | diff $(S31_PLACE)/compact_sources.toml -

# IR MAP
.PHONY: spare-ir-map
spare-ir-map:
	test -n "$(RUN_NAME)" || { echo "spare-ir-map: name the sign-off run with RUN_NAME"; exit 1; }
	$(S31_MAKE) IR_MAP_ARGS="--run-name $(RUN_NAME)" ir-map

# HAND-OFF VIEWS OF RELEASE 3.1
# The abstract must be release 3.0's. The six timing models are the release's own, and the spare
# list goes with them.
.PHONY: spare-views
spare-views: spare-handoff spare-check-spares-routed
	cmp views/release-3.0/mysore_vlpi.lef $(S31_DIR)/handoff/mysore_vlpi.lef
	mkdir -p views/release-3.1
	cp $(foreach case,$(HANDOFF_CASES),$(S31_DIR)/handoff/mysore_vlpi_$(case).lib) $(S31_SPARES)/mysore_vlpi_spares.csv \
	    views/release-3.1/

# DROP AT EACH SITE
.PHONY: spare-site-drop
spare-site-drop: spare-drop-estimate compact-drop-estimate
	$(PYTHON) scripts/site_drop.py --design $(S31_PLACE) signoff/mysore_vlpi_spare.power.toml \
	    --reference $(C3_DIR)/flow/place signoff/mysore_vlpi_compact.power.toml
