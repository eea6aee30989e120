# Murphi models of the ring protocol and the context update pipeline (make model)

MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_TIMEOUT := 300
RUMUR_FLAGS := --threads 4 --pack-state off
MURPHI_CC := cc -O2 -mcx16

# runs that must pass
MURPHI_PASS := ring pipeline_segments pipeline_access

# runs with one rule broken, each must end in its counterexample
MURPHI_FAIL := ring_window2 ring_late_fetch ring_reset_in_flight \
  pipeline_r6_only pipeline_retained_r6 pipeline_early_release \
  pipeline_no_run_advance pipeline_park_behind_drain pipeline_claim_on_bad \
  pipeline_access_no_wait pipeline_flush_no_wait pipeline_no_lookup_again \
  pipeline_owed_at_write pipeline_release_stuck pipeline_release_not_owed \
  pipeline_release_done_early pipeline_age_owed pipeline_age_protected

# The ring model ends in a firmware idle loop, so only a state without any
# rule is a deadlock there. The pipeline model starts over at rest, so a
# state whose every rule leaves it unchanged is one too.
murphi_deadlock := stuck
murphi_deadlock_pipeline := stuttering

# Segment-only size: one index, five segments, no ring or timer access. Its
# state graph is too deep for the liveness proof within the time limit, so
# that run relies on the stuttering check alone.
murphi_segments := -e 's/NIDX: 2;/NIDX: 1;/' -e 's/MAX_SEGS: 2;/MAX_SEGS: 5;/' \
  -e 's/MAX_CMDS: 1;/MAX_CMDS: 0;/' -e 's/MAX_TIMER: 1;/MAX_TIMER: 0;/' \
  -e '/^liveness "pipeline comes to rest"/,/quiet();/d'

murphi_src_ring := ring
murphi_sed_ring := -e ''
murphi_expect_ring :=

murphi_src_pipeline_segments := pipeline
murphi_sed_pipeline_segments := $(murphi_segments)
murphi_expect_pipeline_segments :=

murphi_src_pipeline_access := pipeline
murphi_sed_pipeline_access := -e ''
murphi_expect_pipeline_access :=

murphi_src_ring_window2 := ring
murphi_sed_ring_window2 := -e 's/CMD_WINDOW: 1;/CMD_WINDOW: 2;/'
murphi_expect_ring_window2 := command carried out ahead of an earlier one

murphi_src_ring_late_fetch := ring
murphi_sed_ring_late_fetch := -e 's/FETCH_EARLY: true;/FETCH_EARLY: false;/'
murphi_expect_ring_late_fetch := liveness property "every command taken and every response fetched" violated

murphi_src_ring_reset_in_flight := ring
murphi_sed_ring_reset_in_flight := -e 's/QUIESCE_RESET: true;/QUIESCE_RESET: false;/'
murphi_expect_ring_reset_in_flight := command from before a reset carried out

murphi_src_pipeline_r6_only := pipeline
murphi_sed_pipeline_r6_only := $(murphi_segments) -e 's/BYPASS: 1;/BYPASS: 0;/'
murphi_expect_pipeline_r6_only := stale context at the compare

murphi_src_pipeline_retained_r6 := pipeline
murphi_sed_pipeline_retained_r6 := -e 's/BYPASS: 1;/BYPASS: 2;/'
murphi_expect_pipeline_retained_r6 := stale context at the compare

murphi_src_pipeline_early_release := pipeline
murphi_sed_pipeline_early_release := -e 's/RELEASE_COMPLETE_ONLY: true;/RELEASE_COMPLETE_ONLY: false;/'
murphi_expect_pipeline_early_release := before its payload is written

murphi_src_pipeline_no_run_advance := pipeline
murphi_sed_pipeline_no_run_advance := $(murphi_segments) -e 's/ADVANCE_OVER_RUN: true;/ADVANCE_OVER_RUN: false;/'
murphi_expect_pipeline_no_run_advance := rcv_nxt equals the end of delivered bytes

murphi_src_pipeline_park_behind_drain := pipeline
murphi_sed_pipeline_park_behind_drain := $(murphi_segments) -e 's/DELIVER_BEHIND_DRAIN: true;/DELIVER_BEHIND_DRAIN: false;/'
murphi_expect_pipeline_park_behind_drain := no parked entry stranded at rcv_nxt

murphi_src_pipeline_claim_on_bad := pipeline
murphi_sed_pipeline_claim_on_bad := $(murphi_segments) -e 's/CLAIM_NEEDS_GOOD: true;/CLAIM_NEEDS_GOOD: false;/'
murphi_expect_pipeline_claim_on_bad := drain out of sequence order

murphi_src_pipeline_access_no_wait := pipeline
murphi_sed_pipeline_access_no_wait := -e 's/ACCESS_WAITS_VERDICT: true;/ACCESS_WAITS_VERDICT: false;/'
murphi_expect_pipeline_access_no_wait := late commit overwrites a later write

murphi_src_pipeline_flush_no_wait := pipeline
murphi_sed_pipeline_flush_no_wait := -e 's/RELEASE_LEAVES_CLAIMED: true;/RELEASE_LEAVES_CLAIMED: false;/'
murphi_expect_pipeline_flush_no_wait := release of an entry claimed by a drain

murphi_src_pipeline_no_lookup_again := pipeline
murphi_sed_pipeline_no_lookup_again := $(murphi_segments) -e 's/LOOKUP_WHEN_STOPPED: true;/LOOKUP_WHEN_STOPPED: false;/'
murphi_expect_pipeline_no_lookup_again := run hit on a run that has changed since its lookup

murphi_src_pipeline_owed_at_write := pipeline
murphi_sed_pipeline_owed_at_write := -e 's/OWED_AT_R4: true;/OWED_AT_R4: false;/'
murphi_expect_pipeline_owed_at_write := claim of an owed entry by a segment predicted after the write

murphi_src_pipeline_release_stuck := pipeline
murphi_sed_pipeline_release_stuck := -e 's/RELEASE_SENDS: true;/RELEASE_SENDS: false;/'
murphi_expect_pipeline_release_stuck := deadlock

murphi_src_pipeline_release_not_owed := pipeline
murphi_sed_pipeline_release_not_owed := -e 's/RELEASE_OWED_ONLY: true;/RELEASE_OWED_ONLY: false;/'
murphi_expect_pipeline_release_not_owed := release of an entry parked after the write

murphi_src_pipeline_release_done_early := pipeline
murphi_sed_pipeline_release_done_early := -e 's/RELEASE_WAITS_OWED: true;/RELEASE_WAITS_OWED: false;/'
murphi_expect_pipeline_release_done_early := no owed entry left at rest

murphi_src_pipeline_age_owed := pipeline
murphi_sed_pipeline_age_owed := -e 's/AGE_SKIPS_OWED: true;/AGE_SKIPS_OWED: false;/'
murphi_expect_pipeline_age_owed := aged entry owed to a flush or install

murphi_src_pipeline_age_protected := pipeline
murphi_sed_pipeline_age_protected := $(murphi_segments) -e 's/AGE_SKIPS_PROTECTED: true;/AGE_SKIPS_PROTECTED: false;/'
murphi_expect_pipeline_age_protected := claimed run differs from the committed rcv_nxt

.PHONY: model model-pass model-fail murphi-tools
model: model-pass model-fail

model-pass: $(addprefix $(MURPHI_BUILD)/,$(addsuffix .run,$(MURPHI_PASS)))
model-fail: $(addprefix $(MURPHI_BUILD)/,$(addsuffix .run,$(MURPHI_FAIL)))

murphi-tools:
	@command -v rumur > /dev/null || { echo "rumur not found (apt package rumur)"; exit 1; }
	@command -v timeout > /dev/null || { echo "timeout not found"; exit 1; }

# A run that passes must say so; a broken-rule run must fail with its own
# message, not with a time-out or another error.
$(MURPHI_BUILD)/%.run: murphi-tools
	@mkdir -p $(MURPHI_BUILD)
	@test -n "$(murphi_src_$*)" || { echo "$*: no such model run"; exit 1; }
	sed $(murphi_sed_$*) $(MURPHI_DIR)/$(murphi_src_$*).m > $(MURPHI_BUILD)/$*.m
	rumur -q $(RUMUR_FLAGS) --deadlock-detection $(or $(murphi_deadlock_$(murphi_src_$*)),$(murphi_deadlock)) --output $(MURPHI_BUILD)/$*.c $(MURPHI_BUILD)/$*.m
	$(MURPHI_CC) -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	@start=$$(date +%s); status=0; \
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	expect='$(murphi_expect_$*)'; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, ran past $(MURPHI_TIMEOUT) s"; exit 1; fi; \
	if [ -z "$$expect" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$*.log; then \
	    echo "$*: FAIL, see $(MURPHI_BUILD)/$*.log"; exit 1; fi; \
	  result=pass; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF "$$expect" $(MURPHI_BUILD)/$*.log; then \
	    echo "$*: FAIL, counterexample '$$expect' not found"; exit 1; fi; \
	  result="counterexample as expected"; \
	fi; \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(MURPHI_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	echo "$*: $$result, $$states (wall $$seconds s)" | tee $@
