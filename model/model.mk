# PROTOCOL MODELS

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_RUMUR_FLAGS := --pack-state off --deadlock-detection off
MODEL_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# RUNS
# Each run is a model file with some of its constants set (NAME=VALUE).
MODEL_RUNS := messages messages_modes pending_rmw pending_rmw_drain

model_source_messages := model/messages.m
model_settings_messages :=
model_source_messages_modes := model/messages.m
model_settings_messages_modes := REQUESTS=3 MODES=true STALLS=true
model_source_pending_rmw := model/pending_rmw.m
model_settings_pending_rmw :=
model_source_pending_rmw_drain := model/pending_rmw.m
model_settings_pending_rmw_drain := DRAIN=true

# SEEDED FAULTS
# Each entry is run:FAULT, and the property named below must fail on it.
MODEL_FAULTS := \
  messages:READ_PASSES_WRITE \
  messages:MISS_KEEPS_YOUNGER \
  messages:EVICT_WITH_CHECKS \
  messages_modes:BIST_SKIPS_CHECKS \
  messages_modes:RESET_SKIPS_DRAIN \
  messages_modes:DRAIN_WITHOUT_W \
  messages:RECOUNT_VPE_NOT_HELD \
  messages:CHECK_NOT_CANCELLED \
  messages:CHECK_CLEARED_AT_START \
  messages:RECOUNT_CLEARS_NONRESIDENT \
  messages:EVICT_LOOKED_UP_SLOT \
  messages:EVICT_FILLING_SLOT \
  messages:RESIDENT_CLEAR_FORWARDED \
  messages:STALL_INSTEAD_OF_REPLAY \
  pending_rmw:NO_BYPASS \
  pending_rmw:BYPASS_ON_BANK_MATCH \
  pending_rmw:FILL_OVERRULES_WRITE \
  pending_rmw:SUMMARY_ON_FILLS_ONLY \
  pending_rmw:WALK_SKIPS_ABSENT_LINE \
  pending_rmw:BYPASS_PASSES_RECOUNT \
  pending_rmw:NEWLY_SET_FROM_SRAM \
  pending_rmw:EVENT_PASSES_FILL \
  pending_rmw:MERGE_PASSES_SET \
  pending_rmw:MERGE_INTO_GRANTED \
  pending_rmw:MERGE_SKIPS_HEAD \
  pending_rmw:IGNORES_AGE \
  pending_rmw:OLDEST_ANY_BANK \
  pending_rmw:MERGE_INTO_EVERY_STAGE \
  pending_rmw:RECOUNT_CLEAR_HOLDS_BANKS \
  pending_rmw_drain:RECOUNT_BEFORE_DRAIN \
  pending_rmw_drain:RECOUNT_PASSES_CLEAR

model_expect_messages_READ_PASSES_WRITE := residency in the vPE entry follows the commands
model_expect_messages_MISS_KEEPS_YOUNGER := event retired ahead of an older event of its vPE
model_expect_messages_EVICT_WITH_CHECKS := no doorbell lost
model_expect_messages_modes_BIST_SKIPS_CHECKS := no doorbell lost
model_expect_messages_modes_RESET_SKIPS_DRAIN := R with no read outstanding under its ID
model_expect_messages_modes_DRAIN_WITHOUT_W := quiescence stays reachable
model_expect_messages_RECOUNT_VPE_NOT_HELD := recount presents an ID that was cleared
model_expect_messages_CHECK_NOT_CANCELLED := stale doorbell
model_expect_messages_CHECK_CLEARED_AT_START := SYNC answered with a doorbell check in flight
model_expect_messages_RECOUNT_CLEARS_NONRESIDENT := no doorbell lost
model_expect_messages_EVICT_LOOKED_UP_SLOT := slot evicted between lookup and dispatch
model_expect_messages_EVICT_FILLING_SLOT := pending fill for a slot that was reallocated
model_expect_messages_RESIDENT_CLEAR_FORWARDED := no pending bit lost or resurrected
model_expect_messages_STALL_INSTEAD_OF_REPLAY := quiescence stays reachable
model_expect_pending_rmw_NO_BYPASS := banks hold the reference words
model_expect_pending_rmw_BYPASS_ON_BANK_MATCH := banks hold the reference words
model_expect_pending_rmw_FILL_OVERRULES_WRITE := banks hold the reference words
model_expect_pending_rmw_SUMMARY_ON_FILLS_ONLY := summary is word non-zero or line not present
model_expect_pending_rmw_WALK_SKIPS_ABSENT_LINE := recount ends with an enabled ID pending
model_expect_pending_rmw_BYPASS_PASSES_RECOUNT := recount is refused a bank at most three cycles running
model_expect_pending_rmw_NEWLY_SET_FROM_SRAM := check bits follow the reference
model_expect_pending_rmw_EVENT_PASSES_FILL := a fill waits at most one cycle
model_expect_pending_rmw_MERGE_PASSES_SET := banks hold the reference words
model_expect_pending_rmw_MERGE_INTO_GRANTED := banks hold the reference words
model_expect_pending_rmw_MERGE_SKIPS_HEAD := one queued clear per word that gets only clears
model_expect_pending_rmw_IGNORES_AGE := banks hold the reference words
model_expect_pending_rmw_OLDEST_ANY_BANK := banks hold the reference words
model_expect_pending_rmw_MERGE_INTO_EVERY_STAGE := banks hold the reference words
model_expect_pending_rmw_RECOUNT_CLEAR_HOLDS_BANKS := a bank with a place grants unless a fill, the recount or a write holds it
model_expect_pending_rmw_drain_RECOUNT_BEFORE_DRAIN := recount ends with an enabled ID pending
model_expect_pending_rmw_drain_RECOUNT_PASSES_CLEAR := recount presents an ID cleared before it

# TARGETS
# Runs go one after another with two verifier threads. The seeded faults run two
# at a time with one thread each, so that each stops at the same counterexample.
.PHONY: model model-bad model-tools

model: model-tools
	@$(MODEL_MAKE) -j1 $(addprefix model-run-,$(MODEL_RUNS))

model-bad: model-tools
	@$(MODEL_MAKE) -j2 $(addprefix model-bad-,$(subst :,-,$(MODEL_FAULTS)))

model-tools:
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }

# VERIFIER BUILD AND RUN
# $(1) output stem, $(2) model file, $(3) settings, $(4) threads
define model_verify
	@mkdir -p $(dir $(1))
	@cp $(2) $(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name : " $(1).m || { echo "model: $(2) has no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $(1).m; \
	done
	@rumur --threads $(4) $(MODEL_RUMUR_FLAGS) --output $(1).c $(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(1) $(1).c -lpthread
	@start=$$(date +%s); timeout $(MODEL_TIMEOUT) ./$(1) > $(1).log 2>&1; \
	echo $$? > $(1).rc; echo $$(( $$(date +%s) - start )) > $(1).seconds
endef

define model_run_template
.PHONY: model-run-$(1)
model-run-$(1):
	$$(call model_verify,$(MODEL_BUILD)/$(1),$$(model_source_$(1)),$$(model_settings_$(1)),$(MODEL_THREADS))
	@log=$(MODEL_BUILD)/$(1).log; rc=$$$$(cat $(MODEL_BUILD)/$(1).rc); \
	if [ $$$$rc -eq 124 ]; then echo "model: $(1) timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$$$rc -ne 0 ] || ! grep -q "No error found" $$$$log; then \
	  echo "model: $(1) FAILED (exit $$$$rc), see $$$$log"; \
	  grep -A2 "error trace for" $$$$log; grep "not hit" $$$$log; exit 1; \
	fi; \
	echo "model: $(1) passed, $$$$(grep -A2 'State Space Explored' $$$$log | tail -1 | awk '{print $$$$1}') states in $$$$(cat $(MODEL_BUILD)/$(1).seconds) s"
endef

define model_fault_template
.PHONY: model-bad-$(1)-$(2)
model-bad-$(1)-$(2):
	$$(call model_verify,$(MODEL_BUILD)/bad/$(1)-$(2),$$(model_source_$(1)),$$(model_settings_$(1)) FAULT=$(2),1)
	@log=$(MODEL_BUILD)/bad/$(1)-$(2).log; rc=$$$$(cat $(MODEL_BUILD)/bad/$(1)-$(2).rc); \
	if [ $$$$rc -eq 1 ] && grep -qF '$$(model_expect_$(1)_$(2))' $$$$log; then \
	  echo "model-bad: $(1) with $(2) fails \"$$(model_expect_$(1)_$(2))\""; \
	else \
	  echo "model-bad: $(1) with $(2) was not caught by \"$$(model_expect_$(1)_$(2))\" (exit $$$$rc), see $$$$log"; exit 1; \
	fi
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run_template,$(run))))
$(foreach fault,$(MODEL_FAULTS),$(eval $(call model_fault_template,$(word 1,$(subst :, ,$(fault))),$(word 2,$(subst :, ,$(fault))))))
