# RELEASE 3.0: THE COMPACT OUTLINE
# Release 2.0's copy of the RTL, synthesized again at 1.0 ns, in a 3:2 outline of 30,994 um2 with
# its own SRAM band, pins, bump sites and grid. The stages of flow/flow.mk run again with
# GRADE=compact, which reads the folders and settings of flow/compact/release.mk.
C3_DIR      = build/compact
C3_CONFIG   = signoff/mysore_vlpi_compact.toml
C3_STAGES   = synth floorplan place equiv early check-floorplan cts route gds worst-paths hold-classes \
              check-targets check-targets-cases handoff scan-flush four-state hit-latency power-sources drop-estimate picture
C3_MAKE     = $(MAKE) --no-print-directory GRADE=compact

.PHONY: compact-sources compact-lock $(addprefix compact-,$(C3_STAGES))
compact-sources: $(C3_DIR)/sources

$(C3_DIR)/stamps/sources: $(G1_DIR)/sources FORCE
	@mkdir -p $(@D)
	$(call stamp,$(G1_DIR)/rtl/files.f $$(cat $(G1_DIR)/rtl/files.f) $$(ls $(G1_DIR)/tb/*.sv))

$(C3_DIR)/sources: $(C3_DIR)/stamps/sources
	rm -rf $(C3_DIR)/rtl $(C3_DIR)/tb $@
	cp -r $(G1_DIR)/rtl $(G1_DIR)/tb $(C3_DIR)/
	sed 's|^$(G1_DIR)/rtl/|$(C3_DIR)/rtl/|' $(G1_DIR)/rtl/files.f > $(C3_DIR)/rtl/files.f
	touch $@

# With BUILT_ONLY=1 the copy is not written again, so that a fault planted in it stays.
$(addprefix compact-,$(C3_STAGES)): compact-%: $(call built,$(C3_DIR)/sources)
	$(C3_MAKE) $*

compact-lock:
	$(SIGNOFF) run $(C3_CONFIG) -j 2 --only lock --out build/signoff/compact_lock

# ROUTED LAYOUT
C3_ROUTE   = $(C3_DIR)/flow/route
C3_PLACE   = $(C3_DIR)/flow/place
C3_RESULTS = $(C3_DIR)/flow/orfs/results/asap7/mysore_vlpi/base
C3_DEF     = $(C3_ROUTE)/mysore_vlpi.def
C3_NETLIST = $(C3_ROUTE)/mysore_vlpi.v

.PHONY: compact
compact: compact-gds

# FLOORPLAN CHECK
# The stock check and its bad case, then three bad copies of the placed layout that the compact
# outline's own targets must catch: a die outside the slot, an M9 strap in the keep-out and two
# south pins out of order.
C3_CASES = $(C3_DIR)/flow/check/cases
C3_CHECK = $(PYTHON) scripts/check_floorplan.py --config flow/compact/config.mk

define c3_case
	$(PYTHON) scripts/floorplan_cases.py --def $(C3_PLACE)/mysore_vlpi.def --case $(1) --output $(C3_CASES)/$(1).def
	$(C3_CHECK) --def $(C3_CASES)/$(1).def > $(C3_CASES)/$(1).txt; \
	    test $$? -eq 1 && grep -q "^MISS $(2)" $(C3_CASES)/$(1).txt \
	    || { cat $(C3_CASES)/$(1).txt; echo "the check passed the case $(1)"; exit 1; }
	grep "^MISS $(2)" $(C3_CASES)/$(1).txt
endef

.PHONY: compact-check-floorplan-cases compact-check-floorplan-routed
compact-check-floorplan-cases: $(call built,compact-check-floorplan)
	rm -rf $(C3_CASES)
	mkdir -p $(C3_CASES)
	$(call c3_case,wide_die,die 230 x 134.72 um does not fit the slot)
	$(call c3_case,keepout_strap,supply wire on M9 in the keep-out)
	$(call c3_case,swapped_pins,pins on the south edge leave the reference order)

# The routed check must also catch a signal wire in the keep-out.
compact-check-floorplan-routed: $(call built,compact-gds)
	mkdir -p $(C3_CASES)
	$(PYTHON) scripts/floorplan_cases.py --def $(C3_DEF) --case keepout_wire --output $(C3_CASES)/keepout_wire.def
	$(C3_CHECK) --routed --def $(C3_CASES)/keepout_wire.def > $(C3_CASES)/keepout_wire.txt; \
	    test $$? -eq 1 && grep -q "^MISS net .* is routed on M3 in the keep-out" $(C3_CASES)/keepout_wire.txt \
	    || { cat $(C3_CASES)/keepout_wire.txt; echo "the check passed the case keepout_wire"; exit 1; }
	grep "^MISS net" $(C3_CASES)/keepout_wire.txt
	$(C3_CHECK) --routed --def $(C3_DEF)

# BAND
# Cell area and bus crossings of each channel, placed and routed.
.PHONY: compact-band
compact-band: $(call built,compact-place)
	$(PYTHON) scripts/band_report.py --def $(C3_PLACE)/mysore_vlpi.def --core-top 142.56
	test ! -f $(C3_DEF) || $(PYTHON) scripts/band_report.py --def $(C3_DEF) --core-top 142.56

# SRAM MARGIN
# As for release 2.0: the routed layout at SS with the SRAMs' late delay and checks at 1.5 times
# their typical view. A report, not a limit.
C3_SRAM_MARGIN = $(C3_DIR)/sram_margin

.PHONY: compact-sram-margin
compact-sram-margin: $(call built,compact-gds)
	rm -rf $(C3_SRAM_MARGIN)
	mkdir -p $(C3_SRAM_MARGIN)
	printf '%s\n' 'source constraints/release-2.0/func.sdc' \
	    'set_timing_derate -late $(SRAM_DERATE) -cell_delay $$sram_cells' \
	    'set_timing_derate -late $(SRAM_DERATE) -cell_check $$sram_cells' > $(C3_SRAM_MARGIN)/func.sdc
	MODE=func STAGE_DIR=$(C3_SRAM_MARGIN) STAGE_ODB=5_route.odb $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=flow/compact/config_route.mk NUM_CORES=$(FLOW_THREADS) $(PNR_VARS) SDC_DIR=$(C3_SRAM_MARGIN) CORNERS=slow \
	    run RUN_SCRIPT=flow/worst_paths.tcl RUN_LOG_NAME_STEM=sram_margin > $(C3_SRAM_MARGIN)/paths.log 2>&1 \
	    || { tail -30 $(C3_SRAM_MARGIN)/paths.log; exit 1; }
	grep -A4 "^  [0-9][a-z] \|^  cycle [0-5]" $(C3_SRAM_MARGIN)/worst_paths_func_slow.txt | grep "^  [0-9c]\|^ *[-0-9.]* "

# CLOCK GATING
# The failure record behind its gate, with the bad case of release 2.0.
C3_GATING = $(C3_DIR)/gating

.PHONY: compact-clock-gating
compact-clock-gating: $(call built,compact-gds)
	rm -rf $(C3_GATING)
	mkdir -p $(C3_GATING)
	sed '/u_mbist\.record_valid\$$/s/\.CLK([^)]*)/.CLK(clk)/' $(C3_NETLIST) > $(C3_GATING)/free_record.v
	grep -q 'u_mbist\.record_valid\$$.*\.CLK(clk)' $(C3_GATING)/free_record.v
	$(G1_GATING_RUN) --netlist $(C3_GATING)/free_record.v > $(C3_GATING)/bad_case.txt; \
	    test $$? -eq 1 && grep -q "^GATING FAIL (u_mbist.record_\*)$$" $(C3_GATING)/bad_case.txt \
	    || { cat $(C3_GATING)/bad_case.txt; echo "the check passed a record flop on a free clock"; exit 1; }
	$(G1_GATING_RUN) --netlist $(C3_NETLIST) > $(C3_GATING)/gating.txt; status=$$?; cat $(C3_GATING)/gating.txt; exit $$status

# IR MAP
# The title names the sign-off run that made it, given as RUN_NAME.
.PHONY: compact-ir-map
compact-ir-map:
	test -n "$(RUN_NAME)" || { echo "compact-ir-map: name the sign-off run with RUN_NAME"; exit 1; }
	$(C3_MAKE) IR_MAP_ARGS="--run-name $(RUN_NAME)" ir-map

# HAND-OFF VIEWS OF RELEASE 3.0
# The abstract and the six timing models, which sign-off holds to the ones built from the layout.
.PHONY: compact-views
compact-views: compact-handoff
	mkdir -p views/release-3.0
	cp $(C3_DIR)/handoff/mysore_vlpi.lef $(foreach case,$(HANDOFF_CASES),$(C3_DIR)/handoff/mysore_vlpi_$(case).lib) views/release-3.0/

# DROP AT EACH SITE
# The flow's static drop on the placed grid, site by site, against release 2.0's placed layout.
.PHONY: compact-site-drop
compact-site-drop: compact-drop-estimate
	$(G1_MAKE) -o signoff/mysore_vlpi.power.toml drop-estimate
	$(PYTHON) scripts/site_drop.py --design $(C3_PLACE) signoff/mysore_vlpi_compact.power.toml \
	    --reference $(G1_DIR)/flow/place signoff/mysore_vlpi.power.toml
