# SYNTHESIS
SYNTH        ?= gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# The layout flow runs on laypnr, which takes OpenROAD's commands and the stock flow's variables.
# The repair after the clock tree adds hold cells only at ends under the margin, as the routed
# repair does. Without -hold_missed_only it kept slack in hand at every end near the margin.
PNR          ?= $(shell command -v laypnr)
PNR_VARS      = OPENROAD_EXE=$(PNR) TIMING_HOOK=tools/failing_paths.tcl HOLD_REPAIR_ARGS=-hold_missed_only

# EQUIVALENCE
EQUIV        ?= eqcheck
EQUIV_JOB     = tools/eqcheck_job.tcl tools/eqcheck.yaml tools/eqcheck.sh
EQUIV_RUN     = SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/eqcheck.sh

# SIMULATION
# Poppy runs in four states, so every register and SRAM word starts unknown, and netlists take the
# kit's cell models without their timing. $(call simulate,LIST,TOP,LOG,MORE LISTS) runs one
# simulation from file lists and leaves its exit status.
SIM          ?= poppy
SIM_THREADS  ?= 4
SIM_TIMEOUT  ?= 900
simulate      = timeout $(SIM_TIMEOUT) $(SIM) sim $(foreach list,$(1) $(4),-f $(list)) --top $(2) --seed 1 \
                --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify > $(3) 2>&1

# VERSIONS
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(EQUIV) --version

# ECO SYNTHESIS
SYNTH_ECO_SCRIPT = tools/synth_eco.tcl
SYNTH_ECO_RUN    = $(SYNTH) $(SYNTH_ECO_SCRIPT)
