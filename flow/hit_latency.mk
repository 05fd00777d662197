# HIT LATENCY UNDER DOORBELL CHECKS
# Resident hits are probed while doorbell checks wait behind a recount walk, so that some probes
# lose their configuration read to a check under the starvation rule. The test watches the
# arbitration of the configuration arrays inside the block and holds every probe to the latency
# limit. It must first fail on a copy of the event pipeline with two more register stages on the
# virtual interrupt, then pass on the RTL. HIT_RTL_LIST can name another patched copy.
HIT_RTL_LIST ?= $(ECO_RTL_LIST)
HIT_DIR      ?= $(SIM_DIR)/hit_latency
HIT_BENCH     = tb/sram_fault_pkg.sv $(wildcard tb/fakeram*.sv) tb/tb_pkg.sv tb/axi_mem.sv \
                tests/hit_latency/hit_latency_tb.sv
HIT_CASE     ?= tests/cases/hit_latency/late_virq.patch
HIT_CASE_RTL  = $(filter %/event_pipe.sv,$(shell cat $(HIT_RTL_LIST) 2>/dev/null))

.PHONY: hit-latency
hit-latency: $(ECO_DIR)/sources
	rm -rf $(HIT_DIR)
	mkdir -p $(HIT_DIR)/case
	test -n "$(HIT_CASE_RTL)" || { echo "$(HIT_RTL_LIST) names no event_pipe.sv"; exit 1; }
	$(PYTHON) scripts/sim_models.py --platform $(FLOW_HOME)/platforms/asap7 --output $(HIT_DIR)/models
	printf '%s\n' $$(cat $(HIT_RTL_LIST)) $(HIT_BENCH) $(HIT_DIR)/models/cells.v > $(HIT_DIR)/rtl.f
	patch -s -o - $(HIT_CASE_RTL) $(HIT_CASE) > $(HIT_DIR)/case/event_pipe.sv
	sed 's|^$(HIT_CASE_RTL)$$|$(HIT_DIR)/case/event_pipe.sv|' $(HIT_DIR)/rtl.f > $(HIT_DIR)/case/rtl.f
	grep -qx "$(HIT_DIR)/case/event_pipe.sv" $(HIT_DIR)/case/rtl.f
	$(call must_fail,$(HIT_DIR)/case/rtl.f,hit_latency_tb,$(HIT_DIR)/case/run.log,HIT LATENCY FAIL latency 8 above the limit of 7)
	$(call must_pass,$(HIT_DIR)/rtl.f,hit_latency_tb,$(HIT_DIR)/run.log,HIT LATENCY PASS)
	grep "^round \|^doorbell check \|^hit probes \|^HIT LATENCY" $(HIT_DIR)/run.log
