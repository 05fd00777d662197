# Mysore-VLPI build: simulation, flow, models and sign-off.

SIGNOFF ?= signoff
CONFIG := signoff/mysore_vlpi.toml
JOBS ?= 8

.PHONY: all ci bench early signoff model clean-signoff
all: place

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/vt.mk
include model/model.mk

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# CONSTRAINTS ON THE PLACED DESIGN
early: place sram-views
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(PLACED_DEF) --out build/signoff/early

# LANDING CHECKS
ci:
	scripts/ci.sh

# FULL SIGN-OFF
# From a clean checkout this builds every stage of release 1.0 to the merged GDS, the release 1.1
# ECO on its routed database and the release 1.2 swap on that one, then runs the whole sign-off of
# all three and the project's own checks on each: floorplan, targets, scan flush, four-state reset,
# hand-off views and the IR map, and for release 1.2 leakage at three corners.
signoff: gds eco vt sram-views
	SIGNOFF=$(SIGNOFF) CONFIG=$(CONFIG) JOBS=$(JOBS) scripts/signoff.sh
