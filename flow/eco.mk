# RELEASE 1.1 ECO
# The frozen RTL and testbench stay in rtl/ and tb/. The patches in eco/ are applied to a copy in
# build/eco, which the ECO configuration's bench and the resynthesis read.
ECO_DIR      = build/eco
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_RTL_LIST = $(ECO_DIR)/rtl/files.f
ECO_CONFIG   = signoff/mysore_vlpi_eco.toml
# The copy is made from the frozen file list, and its stamps stay in release 1.0's folder, whatever
# GRADE names. A make of the grade that needs the copy (the hit latency test) then finds it made,
# and never writes it again from the grade's file list while release 1.1's checks and sign-off read it.
ECO_STAMPS   = build/flow/stamps
ECO_BASE     = rtl/files.f

.PHONY: eco-sources eco-bench
eco-sources: $(ECO_DIR)/sources

$(ECO_STAMPS)/eco-sources: FORCE
	$(call stamp,$(ECO_BASE) $(shell cat $(ECO_BASE)) $(wildcard tb/*.sv) $(ECO_PATCHES))

$(ECO_DIR)/sources: $(ECO_STAMPS)/eco-sources
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $@
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR) < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO_DIR)/rtl/|' $(ECO_BASE) > $(ECO_RTL_LIST)
	touch $@

# FUNCTION OF THE PATCHED COPY
# The landing checks run the bench alone; coverage and mutants run in make eco-bench. Both first
# see the bench fail on a bad copy of the patched RTL.
.PHONY: eco-bench-ci eco-bench-case
eco-bench: eco-bench-case $(ECO_DIR)/sources
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/eco_bench

eco-bench-ci: eco-bench-case $(ECO_DIR)/sources
	$(SIGNOFF) run $(ECO_CONFIG) -j 4 --only lock,design,bench --out build/signoff/eco_bench_ci


# BENCH SEEN TO FAIL
# The bist run of the patched bench must fail on a copy of the patched RTL whose first BIST
# failure is overwritten by every later one. The bench ends with BENCH FAIL and exits normally,
# so the log is searched for that and for the first line that the capture check prints.
ECO_CASE      = tests/cases/eco/capture_overwrite.patch
ECO_CASE_DIR  = $(SIM_DIR)/eco_case
ECO_CASE_SAYS = ^ERROR at cycle [0-9]*: BIST_FAIL 800093ff while BIST runs, expected 0 or 800091ff$$
ECO_BENCH     = $(addprefix $(ECO_DIR)/tb/,sram_fault_pkg.sv fakeram_256x64.sv fakeram_256x128.sv \
                fakeram7_256x34.sv tb_pkg.sv axi_mem.sv axi_monitor.sv mysore_vlpi_tb.sv)

eco-bench-case: $(ECO_DIR)/sources
	rm -rf $(ECO_CASE_DIR)
	mkdir -p $(ECO_CASE_DIR)
	$(PYTHON) scripts/sim_models.py --platform $(FLOW_HOME)/platforms/asap7 --output $(ECO_CASE_DIR)/models
	patch -s -o - $(ECO_DIR)/rtl/mbist.sv $(ECO_CASE) > $(ECO_CASE_DIR)/mbist.sv
	printf '%s\n' $$(cat $(ECO_RTL_LIST)) $(ECO_BENCH) $(ECO_CASE_DIR)/models/cells.v \
	    | sed 's|^$(ECO_DIR)/rtl/mbist.sv$$|$(ECO_CASE_DIR)/mbist.sv|' > $(ECO_CASE_DIR)/case.f
	grep -qx "$(ECO_CASE_DIR)/mbist.sv" $(ECO_CASE_DIR)/case.f
	printf '%s\n' +test=bist +period_ns=1.25 > $(ECO_CASE_DIR)/run.f
	$(call simulate,$(ECO_CASE_DIR)/case.f,mysore_vlpi_tb,$(ECO_CASE_DIR)/case.log,$(ECO_CASE_DIR)/run.f); \
	    grep -q "^BENCH FAIL" $(ECO_CASE_DIR)/case.log && grep -q "$(ECO_CASE_SAYS)" $(ECO_CASE_DIR)/case.log \
	    || { tail -20 $(ECO_CASE_DIR)/case.log; echo "the bench did not catch $(ECO_CASE)"; exit 1; }
	grep -m 1 "$(ECO_CASE_SAYS)" $(ECO_CASE_DIR)/case.log

# RESYNTHESIS
ECO_SYNTH = $(ECO_DIR)/synth/mysore_vlpi.v

.PHONY: eco-synth eco-route eco
eco-synth: $(ECO_SYNTH)

# The copy's file list is read when the stamp is written, not when make starts, since in a fresh
# build folder the copy is made by the same make.
$(ECO_STAMPS)/eco-synth: $(ECO_DIR)/sources FORCE
	$(call stamp,$(ECO_RTL_LIST) $$(cat $(ECO_RTL_LIST)) $(CONSTRAINTS) $(SYNTH_SCRIPT) $(SYNTH_ECO_SCRIPT))

$(ECO_SYNTH): $(ECO_STAMPS)/eco-synth
	rm -rf $(ECO_DIR)/synth
	THREADS=$(FLOW_THREADS) $(SYNTH_ECO_RUN) $(ECO_RTL_LIST) constraints/func.sdc $(ECO_DIR)/synth > $(ECO_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	mv $(ECO_DIR)/synth.log $(ECO_DIR)/synth/synth.log
	cat $(ECO_DIR)/synth/results.txt

# CONES
# The registers whose input logic the patch changes: the register file's read data and error,
# and on the ring side every register behind the readable-address compare (the status byte, the
# start of a read and its delivery). The new registers of the failure record are found by name.
# Their input logic is taken from the new netlist, and where it equals logic that the layout
# already holds, that logic is used, so only the difference is copied. A register missed here
# fails the equivalence of the ECO's layout with the new netlist.
ECO_CONES   = $(ECO_DIR)/cones.tcl
ECO_CHANGED = u_regs.reg_rdata* u_regs.reg_error* u_ring.ring_out_data* u_ring.packet_insert* \
              u_ring.cross_state* u_ring.cross_request* u_ring.cross_write* u_ring.cross_addr* \
              u_ring.read_state* u_ring.read_addr*

$(ECO_CONES): $(ECO_SYNTH) $(SYNTH_NETLIST) $(ROUTED_NET) scripts/eco_cones.py flow/eco.mk
	$(PYTHON) scripts/eco_cones.py --netlist $(ECO_SYNTH) --start $(SYNTH_NETLIST) --layout $(ROUTED_NET) \
	    --changed $(ECO_CHANGED) --output $@

# ECO STAGE
# The routed database of release 1.0 takes the cones, the new flops join the clock tree and a
# scan chain, hold is repaired on the new paths, and the touched nets are routed again. Each step
# writes its database into the ECO's own results; the stock finish then streams the GDS.
ECO_WORK    = $(ECO_DIR)/orfs
ECO_RESULTS = $(ECO_WORK)/results/asap7/mysore_vlpi/base
ECO_ROUTE   = $(ECO_DIR)/route
ECO_DEF     = $(ECO_ROUTE)/mysore_vlpi.def
ECO_GDS     = $(ECO_ROUTE)/mysore_vlpi.gds
# The new paths are repaired with a hold margin near the +6.3 ps at which release 1.0 signed off
# its worst end at the fast corner, so that the ECO does not eat into the block's margin. The 2 ps
# of the main flow left a new scan link at +2.6 ps at sign-off (run eco-01). 6 ps took 39 hold
# cells and left +5.0 ps on the routed wires (eco-02), and 10 ps took 226 (eco-03).
ECO_HOLD_MARGIN_PS = 6
ORFS_ECO    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config_route.mk \
              WORK_HOME=$(ECO_WORK) NUM_CORES=$(FLOW_THREADS) $(PNR_VARS)

eco-route: $(ECO_DEF)
eco: $(ECO_GDS) $(ECO_ROUTE)/frozen.checked

$(STAMPS)/eco-route: $(ROUTED_GDS) $(ECO_CONES) FORCE
	$(call stamp,$(ROUTED_DEF) $(ECO_CONES) $(STITCH_LOG) flow/eco.mk flow/config.mk flow/config_route.mk flow/eco.tcl scripts/clock_report.tcl \
	    tools/route_repair.tcl $(CONSTRAINTS))

$(ECO_DEF): $(STAMPS)/eco-route
	rm -rf $(ECO_WORK) $(ECO_ROUTE)
	mkdir -p $(ECO_RESULTS) $(ECO_ROUTE)
	cp $(ORFS_RESULTS)/5_route.odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_CONES=$(ECO_CONES) ECO_STITCH_LOG=$(STITCH_LOG) ECO_REPORT_DIR=$(ECO_ROUTE) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
	    $(ORFS_ECO) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco > $(ECO_ROUTE)/eco.log 2>&1 \
	    || { tail -30 $(ECO_ROUTE)/eco.log; exit 1; }
	cat $(ECO_ROUTE)/eco.txt

$(ECO_GDS): $(ECO_DEF)
	$(ORFS_ECO) do-finish do-gds > $(ECO_ROUTE)/gds.log 2>&1 || { tail -30 $(ECO_ROUTE)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.gds $@

# FROZEN LAYOUT EXCEPTIONS
# Sign-off compares the ECO's layout with release 1.0's and takes only the changes that the
# generated file lists. make eco-route fails when the list written from this build differs from
# the committed one, so a changed patch is seen at once; make eco-frozen then writes it again.
ECO_FROZEN     = signoff/mysore_vlpi_eco.frozen.toml
ECO_NEW_FLOPS  = u_mbist.record_*
eco_frozen_run = $(PYTHON) scripts/eco_frozen.py --removed $(ECO_ROUTE)/removed_cells.txt --added $(ECO_NEW_FLOPS)

.PHONY: eco-frozen
eco-frozen: $(ECO_DEF)
	$(eco_frozen_run) --output $(ECO_FROZEN)

$(ECO_ROUTE)/frozen.checked: $(ECO_DEF) $(ECO_FROZEN) scripts/eco_frozen.py
	$(eco_frozen_run) --output $(ECO_ROUTE)/frozen.toml
	cmp -s $(ECO_ROUTE)/frozen.toml $(ECO_FROZEN) || { echo "$(ECO_FROZEN) differs from this build's; run make eco-frozen"; exit 1; }
	touch $@

# OWN CHECKS ON THE ECO
# The release 1.0 checks run again on the ECO's netlist, with the stitch lines that the ECO wrote
# for the longer chain, and the four-state check also on the patched RTL.
ECO_NETLIST = $(ECO_ROUTE)/mysore_vlpi.v
ECO_SIM     = SIM_DIR=$(ECO_DIR)/sim SIM_NETLIST=$(ECO_NETLIST) CHAIN_LOG=$(ECO_ROUTE)/stitch.log

.PHONY: eco-scan-flush eco-four-state eco-check-targets eco-check-floorplan eco-ir-map
eco-scan-flush: $(call built,$(ECO_DEF))
	$(MAKE) --no-print-directory $(ECO_SIM) BUILT_ONLY=$(BUILT_ONLY) scan-flush

eco-four-state: $(call built,$(ECO_DEF))
	$(MAKE) --no-print-directory $(ECO_SIM) RTL_LIST=$(ECO_RTL_LIST) XCHECK_RTL=$(ECO_DIR)/rtl XCHECK_TB=$(ECO_DIR)/tb \
	    BUILT_ONLY=$(BUILT_ONLY) four-state

eco-check-targets: $(call built,$(ECO_DEF))
	$(MAKE) --no-print-directory ROUTED_DEF=$(ECO_DEF) TARGETS_DIR=$(ECO_DIR)/targets \
	    TARGETS_CLOCK_REPORT=$(ECO_ROUTE)/clock_tree.txt check-targets

# The ECO's routed DEF is held to the floorplan and scan targets of release 1.0 but for the
# utilization, which holds for the placed floorplan. The check first fails on the same bad
# floorplan as there.
eco-check-floorplan: $(call built,$(ECO_DEF))
	mkdir -p $(ECO_DIR)/check
	$(PYTHON) scripts/check_floorplan.py --def $(word 1,$(FLOORPLAN_CASE)) --config $(word 2,$(FLOORPLAN_CASE)) \
	    > $(ECO_DIR)/check/bad_case.txt; test $$? -eq 1 || { cat $(ECO_DIR)/check/bad_case.txt; echo "the check passed a bad floorplan"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --routed --def $(ECO_DEF) --config flow/config.mk

eco-ir-map:
	$(MAKE) --no-print-directory IR_RUN=build/signoff/mysore_vlpi_eco IR_MAP=doc/ir_map.png ir-map

# HAND-OFF VIEWS OF RELEASE 1.1
# The release 1.0 recipes on the ECO's database, into a folder of their own. make eco-views
# copies the timing models into views/release-1.1. The abstract is release 1.0's, which sign-off
# holds the ECO's to.
ECO_HANDOFF = $(ECO_DIR)/handoff

.PHONY: eco-handoff eco-views
eco-handoff: $(ECO_GDS)
	$(MAKE) --no-print-directory HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_ODB=$(ECO_RESULTS)/6_final.odb HANDOFF_GDS=$(ECO_GDS) \
	    VIEWS_PORTS=$(ECO_SYNTH) CHAIN_LOG=$(ECO_ROUTE)/stitch.log BUILT_ONLY=$(BUILT_ONLY) handoff

eco-views: eco-handoff
	mkdir -p views/release-1.1
	cp $(foreach case,$(HANDOFF_CASES),$(ECO_HANDOFF)/mysore_vlpi_$(case).lib) views/release-1.1/

# LAYOUT PICTURE
# The README's picture is release 1.1's, with the cells that the ECO put in marked in blue.
ECO_PICTURE = $(ECO_ROUTE)/layout.png

.PHONY: eco-picture
eco-picture: $(ECO_DEF)
	rm -f $(ECO_PICTURE)
	FLOW_HOME=$(FLOW_HOME) DEF=$(ECO_DEF) PNG=$(ECO_PICTURE) PICTURE_DIR=$(ECO_ROUTE)/picture \
	    MARK_CELLS=$(ECO_ROUTE)/added_cells.txt QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl \
	    > $(ECO_ROUTE)/picture.log 2>&1 || { tail -20 $(ECO_ROUTE)/picture.log; exit 1; }
	cp $(ECO_PICTURE) doc/layout.png
