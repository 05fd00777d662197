# Mysore-VLPI build: simulation, flow, models and sign-off.

SIGNOFF ?= signoff
CONFIG := signoff/mysore_vlpi.toml
JOBS ?= 8

.PHONY: all ci bench early signoff model clean-signoff
all: place

include tools/tools.mk
ifeq ($(GRADE),1g)
include flow/1g/grade.mk
endif
include flow/flow.mk
include flow/eco.mk
include flow/vt.mk
include flow/1g.mk
include flow/hit_latency.mk
include model/model.mk

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# CONSTRAINTS ON THE PLACED DESIGN
EARLY_OUT ?= build/signoff/early
early: place sram-views
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(PLACED_DEF) --out $(EARLY_OUT)

# LANDING CHECKS
ci:
	scripts/ci.sh

# FULL SIGN-OFF
# From a clean checkout this builds every stage of release 1.0 to the merged GDS, the release 1.1
# ECO on its routed database and the release 1.2 swap on that one, and beside them release 2.0,
# the 1 GHz grade, from synthesis to its merged GDS. It then runs the whole sign-off of all
# four and the project's own checks on each: floorplan, targets, scan flush, four-state reset,
# hand-off views and the IR map, leakage at three corners for releases 1.2 and 2.0, and for
# release 2.0 the hit latency under doorbell checks and the clock gating of the failure record.
signoff: sram-views
	SIGNOFF=$(SIGNOFF) CONFIG=$(CONFIG) JOBS=$(JOBS) scripts/signoff.sh
