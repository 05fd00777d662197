# RELEASE 3.1: DRY RUN OF A METAL-ONLY CHANGE
# One group's inverter pair goes into a net with slack to spare, in metal and vias alone, on a
# scratch copy of the routed release 3.1. Nothing of it is released. Run with BUILT_ONLY=1, so
# that make never rebuilds release 3.1's stages.
DRY_DIR      = $(S31_DIR)/dry_run
DRY_WORK     = $(DRY_DIR)/orfs
DRY_RESULTS  = $(DRY_WORK)/results/asap7/mysore_vlpi/base
DRY_DEF      = $(DRY_DIR)/mysore_vlpi.def
DRY_GDS      = $(DRY_DIR)/mysore_vlpi.gds
DRY_CONFIG   = signoff/mysore_vlpi_spare_dry_run.toml
DRY_SIGNOFF  = build/signoff/spare_dry_run
DRY_THREADS ?= 4
ORFS_DRY     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/spare/config_route.mk \
               NUM_CORES=$(DRY_THREADS) $(PNR_VARS) WORK_HOME=$(DRY_WORK) FLOW_OUT=$(DRY_DIR)

# One session of the flow on the dry run's folder: script, log stem, then its environment.
define dry_session
	$(3) $(ORFS_DRY) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2) > $(DRY_DIR)/$(2).log 2>&1 \
	    || { tail -30 $(DRY_DIR)/$(2).log; exit 1; }
endef

.PHONY: spare-dry-run spare-dry-run-signoff spare-dry-run-moved-cell spare-dry-run-windows
# Sign-off runs of an earlier dry run judged other wiring, so they go too.
spare-dry-run: $(call built,spare-gds)
	rm -rf $(DRY_DIR) $(DRY_SIGNOFF) $(DRY_SIGNOFF)_moved_cell $(DRY_SIGNOFF)_seed*
	mkdir -p $(DRY_DIR)

	$(call dry_session,flow/spare/dry_run_net.tcl,choose,DRY_RUN_DEF=$(S31_DEF) DRY_RUN_NET= DRY_RUN_SLACK=$(DRY_DIR)/choice.txt)
	cat $(DRY_DIR)/choice.txt

	$(call dry_session,flow/spare/dry_run.tcl,scratch,DRY_RUN_DEF=$(S31_DEF) DRY_RUN_CHOICE=$(DRY_DIR)/choice.txt DRY_RUN_DIR=$(DRY_DIR))
	grep "^dry run:" $(DRY_DIR)/scratch.log

	$(PYTHON) scripts/splice_nets.py --start $(S31_DEF) --scratch $(DRY_DIR)/scratch.def --nets $(DRY_DIR)/changed_nets.txt \
	    --output $(DRY_DIR)/spliced.def

	$(call dry_session,flow/spare/dry_run_load.tcl,load,DRY_RUN_DEF=$(DRY_DIR)/spliced.def DRY_RUN_DIR=$(DRY_DIR))
	$(ORFS_DRY) do-gds > $(DRY_DIR)/gds.log 2>&1 || { tail -30 $(DRY_DIR)/gds.log; exit 1; }
	cp $(DRY_RESULTS)/6_final.odb $(DRY_DIR)/mysore_vlpi.odb
	cp $(DRY_RESULTS)/6_final.def $(DRY_DEF)
	cp $(DRY_RESULTS)/6_final.gds $(DRY_GDS)

# Every cell, fill included, must stand where it stood.
	sed -n '/^COMPONENTS /,/^END COMPONENTS/p' $(DRY_DEF) > $(DRY_DIR)/components.txt
	sed -n '/^COMPONENTS /,/^END COMPONENTS/p' $(S31_DEF) | cmp - $(DRY_DIR)/components.txt \
	    || { echo "the dry run moved, added or removed a cell"; exit 1; }

	mkdir -p $(DRY_DIR)/timing
	for mode in func shift; do \
	    MODE=$$mode STAGE_DIR=$(DRY_DIR)/timing STAGE_ODB=6_final.odb PARASITICS=extracted \
	        $(ORFS_DRY) run RUN_SCRIPT=flow/stage_timing.tcl RUN_LOG_NAME_STEM=timing_$$mode \
	        > $(DRY_DIR)/timing/timing_$$mode.log 2>&1 || { tail -30 $(DRY_DIR)/timing/timing_$$mode.log; exit 1; }; \
	done
	$(call dry_session,flow/spare/dry_run_net.tcl,slack_after,DRY_RUN_DEF=$(DRY_DEF) \
	    DRY_RUN_NET=$$(awk '$$1 == "net" { print $$2 }' $(DRY_DIR)/choice.txt) DRY_RUN_SLACK=$(DRY_DIR)/slack_after.txt)

	{ echo "# chosen net, release 3.1 routed"; cat $(DRY_DIR)/choice.txt; \
	  echo "# changed nets"; cat $(DRY_DIR)/changed_nets.txt; \
	  echo "# scratch session"; grep "^dry run: region\|^dry run: .* held" $(DRY_DIR)/scratch.log; \
	  echo "# chosen net, dry run"; cat $(DRY_DIR)/slack_after.txt; \
	  echo "# release 3.1 routed ($(S31_ROUTE))"; cat $(S31_ROUTE)/timing_func.txt $(S31_ROUTE)/timing_shift.txt; \
	  echo "# dry run ($(DRY_DIR))"; cat $(DRY_DIR)/timing/timing_func.txt $(DRY_DIR)/timing/timing_shift.txt; \
	} > $(DRY_DIR)/record.txt
	cat $(DRY_DIR)/record.txt

# SIGN-OFF
# Decks, equivalence, timing, routing and the frozen layout on the dry run's own files.
DRY_CHECKS = frozen,equiv,timing,routing,electrical,drc,lvs

spare-dry-run-signoff: $(call built,spare-gds) sram-views
	test -f $(DRY_DEF) && test -f $(DRY_GDS) || { echo "no dry run to sign off: make BUILT_ONLY=1 spare-dry-run"; exit 1; }
	$(SIGNOFF) run $(DRY_CONFIG) --only $(DRY_CHECKS) -j $(DRY_THREADS) --out $(DRY_SIGNOFF)

# MOVED CELL
# A copy of the dry run with its first fill cell moved two sites to the east must fail the base
# layers of the frozen check.
DRY_MOVED = $(DRY_DIR)/moved_cell

spare-dry-run-moved-cell: $(call built,spare-gds)
	test -f $(DRY_DEF) || { echo "no dry run: make BUILT_ONLY=1 spare-dry-run"; exit 1; }
	rm -rf $(DRY_MOVED)
	mkdir -p $(DRY_MOVED)
	awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && !moved && $$2 ~ /^FILLER_/ { for (at = 1; at < NF; at++) if ($$at == "PLACED") $$(at + 2) += 108; \
	        moved = 1; print "    " $$0; next } { print }' $(DRY_DEF) > $(DRY_MOVED)/mysore_vlpi.def
	test $$(diff $(DRY_DEF) $(DRY_MOVED)/mysore_vlpi.def | grep -c "^>") -eq 1
	$(SIGNOFF) run $(DRY_CONFIG) --only frozen -D def_file=$(DRY_MOVED)/mysore_vlpi.def --out $(DRY_SIGNOFF)_moved_cell \
	    > $(DRY_MOVED)/signoff.txt 2>&1; test $$? -eq 1 && grep -q "fail base_layers: " $(DRY_MOVED)/signoff.txt \
	    || { cat $(DRY_MOVED)/signoff.txt; echo "the frozen check passed a moved cell"; exit 1; }
	grep "fail base_layers: " $(DRY_MOVED)/signoff.txt

# EDITED WINDOWS
# Every 10 um window that holds a changed wire or via, and whether a sign-off run judged it with
# no marker. Each seed in DRY_SEEDS is a further draw of the DRC windows, in a folder of its own,
# and every seed folder already there counts. The first draw of the dry run's sign-off left out
# the one edited window and the draw of seed 1 judged it (run s31-dry-run). The listing must
# first refuse a DEF that it cannot read.
DRY_SEEDS   ?= 1
DRY_WINDOWS  = $(PYTHON) scripts/edit_windows.py --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               --start $(S31_DEF)

spare-dry-run-windows: $(call built,spare-gds) sram-views
	test -f $(DRY_DEF) && test -f $(DRY_SIGNOFF)/report.json || { echo "no signed-off dry run: make BUILT_ONLY=1 spare-dry-run-signoff"; exit 1; }
	for seed in $(DRY_SEEDS); do \
	    $(SIGNOFF) run $(DRY_CONFIG) --only drc -j $(DRY_THREADS) --seed $$seed --out $(DRY_SIGNOFF)_seed$$seed || exit 1; \
	done
	sed '/^END NETS/,$$d' $(DRY_DEF) > $(DRY_DIR)/cut.def
	$(DRY_WINDOWS) --final $(DRY_DIR)/cut.def > $(DRY_DIR)/cut_windows.txt 2>&1; \
	    test $$? -eq 2 && grep -q "^edit_windows: .* line [0-9]" $(DRY_DIR)/cut_windows.txt \
	    || { cat $(DRY_DIR)/cut_windows.txt; echo "the window listing read a cut DEF"; exit 1; }
	grep "^edit_windows:" $(DRY_DIR)/cut_windows.txt
	$(DRY_WINDOWS) --final $(DRY_DEF) --judged $(DRY_SIGNOFF) $$(ls -d $(DRY_SIGNOFF)_seed* 2>/dev/null) \
	    > $(DRY_DIR)/windows.txt; status=$$?; cat $(DRY_DIR)/windows.txt; exit $$status
