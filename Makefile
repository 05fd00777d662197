# Mysore-VLPI build: simulation, flow, models and sign-off.

SIGNOFF ?= signoff
CONFIG := signoff/mysore_vlpi.toml
JOBS ?= 8
# The name of a make signoff run in the titles of the IR maps of releases 3.0 to 3.4: RUN_NAME where
# it is given, else the commit it was made from, or "signoff-local" outside a git checkout. The
# default holds for make signoff alone: the IR map targets of each release still need RUN_NAME, the
# name of the sign-off run whose report they read.
ifeq ($(origin RUN_NAME),undefined)
SIGNOFF_RUN_NAME := signoff-$(or $(shell git rev-parse --short=7 HEAD 2>/dev/null),local)
else
SIGNOFF_RUN_NAME := $(RUN_NAME)
endif

.PHONY: all ci bench early signoff model clean-signoff
all: place

include tools/tools.mk
ifeq ($(GRADE),1g)
include flow/1g/grade.mk
endif
ifeq ($(GRADE),compact)
include flow/compact/release.mk
endif
ifeq ($(GRADE),spare)
include flow/spare/release.mk
endif
ifeq ($(GRADE),fix)
include flow/fix/release.mk
endif
ifeq ($(GRADE),clear)
include flow/clear/release.mk
endif
ifeq ($(GRADE),banks)
include flow/banks/release.mk
endif
include flow/flow.mk
include flow/eco.mk
include flow/vt.mk
include flow/1g.mk
include flow/compact.mk
include flow/spare.mk
include flow/spare_dry_run.mk
include flow/fix.mk
include flow/clear.mk
include flow/banks.mk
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
# the 1 GHz grade, release 3.0, the compact outline, release 3.1, the compact outline with spare
# cells, release 3.2, release 3.1 with the function mended, release 3.3, release 3.2 with
# resident clears merged, and release 3.4, release 3.3 with its pending banks served apart, each
# from synthesis to its merged GDS. It then runs the whole sign-off of all nine and the project's
# own checks on each: floorplan, targets, scan flush, four-state reset, hand-off views and the IR
# map, leakage at three corners for releases 1.2 and 2.0, for releases 2.0 to 3.4 the hit latency
# under doorbell checks and the clock gating of the failure record, for releases 3.1 to 3.4 the
# spare check, and for release 3.1 the dry run of a metal-only change. RUN_NAME names the run in
# the IR maps of releases 3.0 to 3.4; it defaults to the commit's.
signoff: sram-views
	test -n "$(SIGNOFF_RUN_NAME)" || { echo "make signoff: name the run with RUN_NAME, for the IR maps of releases 3.0 to 3.4"; exit 1; }
	SIGNOFF=$(SIGNOFF) CONFIG=$(CONFIG) JOBS=$(JOBS) RUN_NAME=$(SIGNOFF_RUN_NAME) scripts/signoff.sh

# How make signoff and the IR map targets take RUN_NAME, checked on this makefile and on two bad
# copies that must fail: one without the default (make signoff stops unless given RUN_NAME) and one
# whose default reaches the IR map targets too (they title a map with a run that did not make it).
.PHONY: check-signoff-name
check-signoff-name:
	scripts/check_signoff_name.sh Makefile
	mkdir -p build/signoff_name
	sed 's/^SIGNOFF_RUN_NAME := signoff-.*/SIGNOFF_RUN_NAME :=/' Makefile > build/signoff_name/no_default.mk
	! scripts/check_signoff_name.sh build/signoff_name/no_default.mk > build/signoff_name/no_default.txt \
	    && grep -q "^FAIL signoff without RUN_NAME" build/signoff_name/no_default.txt \
	    || { cat build/signoff_name/no_default.txt; echo "the name check passed a makefile without the default"; exit 1; }
	{ echo 'RUN_NAME ?= signoff-default'; cat Makefile; } > build/signoff_name/leaked_default.mk
	! scripts/check_signoff_name.sh build/signoff_name/leaked_default.mk > build/signoff_name/leaked_default.txt \
	    && grep -q "^FAIL banks-ir-map without RUN_NAME stops" build/signoff_name/leaked_default.txt \
	    || { cat build/signoff_name/leaked_default.txt; echo "the name check passed a makefile whose default reaches the IR map targets"; exit 1; }
