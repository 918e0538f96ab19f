# Protocol models, run outside CI

MODEL_SOURCE := model/murphi
MODEL_CHECK := MODEL_BUILD=build/model MODEL_THREADS=2 MODEL_TIME=300 bash $(MODEL_SOURCE)/check.sh
MESSAGES := $(MODEL_SOURCE)/messages.m
PIPELINE := $(MODEL_SOURCE)/bank_pipeline.m

# Each line: a check name, the model and the constants it sets
define MODEL_RUNS
messages_base $(MESSAGES)
messages_final $(MESSAGES) FINAL=true
pipeline_base $(PIPELINE)
pipeline_ack_fills $(PIPELINE) BUFFER_SLOTS=1 ACK_FILLS=true IDLE_CHECK=false
pipeline_final $(PIPELINE) FINAL=true BUFFER_SLOTS=1 IDLE_CHECK=false
pipeline_final_one_line $(PIPELINE) FINAL=true LINES=1 ACK_FILLS=true
endef

# Each line: the text the counterexample must show, a check name, the model
# and the constants that break one rule
define MODEL_BROKEN
deadlock|inv_chained_on_wait $(MESSAGES) CHAIN_INV_ON_WAIT=true
deadlock|owned_upgrade_chains_all $(MESSAGES) CHAIN_OWNED_FORWARDS=true
no other copy beside a modified line|epoch_check_dropped $(MESSAGES) SKIP_EPOCH_CHECK=true
FwdGetS reaches the L2 while it does not own|owned_kept_after_fwdgetm $(MESSAGES) KEEP_OWNED_AFTER_FWDGETM=true
FwdGetS reaches the L2 while it does not own|miss_over_queued_forward $(MESSAGES) ALLOCATE_OVER_QUEUED_FORWARD=true
no other copy beside a modified line|use_once_dropped $(MESSAGES) SKIP_USE_ONCE=true
owner asks for a shared copy|datae_keeps_use_once $(MESSAGES) KEEP_USE_ONCE_ON_DATAE=true
merged write finds no writable line|stale_fwdgets_downgrades $(MESSAGES) FINAL=true STALE_FWDGETS_DOWNGRADES=true
merged read finds no line|merge_after_forward $(MESSAGES) FINAL=true MERGE_AFTER_FORWARD=true
merged read finds no line|merge_when_use_once $(MESSAGES) FINAL=true MERGE_WHEN_USE_ONCE=true
merged read finds no line|held_fill_dropped $(MESSAGES) FINAL=true SKIP_HELD_FILL=true
forward lost at the end of a chain|exit_despite_append $(PIPELINE) EXIT_DESPITE_APPEND=true
forward lost at the end of a chain|last_decided_at_read $(PIPELINE) LAST_DECIDED_AT_READ=true
goes idle once new misses and forwards stop|exit_only_on_accept $(PIPELINE) EXIT_ONLY_ON_ACCEPT=true
lost the context SRAM|allocation_wins_context $(PIPELINE) ALLOCATION_WINS_CONTEXT=true
forward taken ahead of an older waiting forward|squash_dropped $(PIPELINE) SKIP_SQUASH=true
free records cover the reservations|reserve_ignores_allocation $(PIPELINE) RESERVE_IGNORES_ALLOCATION=true
no entry allocated behind a queued forward|allocate_beside_forward $(PIPELINE) ALLOCATE_BESIDE_FORWARD_IN_M=true
merged miss chained behind a forward|merge_recheck_dropped $(PIPELINE) FINAL=true LINES=1 SKIP_MERGE_RECHECK=true
merged records wait past their bound|context_wait_limit_low $(PIPELINE) FINAL=true BUFFER_SLOTS=1 IDLE_CHECK=false CONTEXT_WAIT_LIMIT=0
endef
export MODEL_RUNS MODEL_BROKEN

.PHONY: model model-broken

# Check both models in both revisions
model:
	@printf '%s\n' "$$MODEL_RUNS" | { \
	  passed=0; failed=0; \
	  while read -r name source constants; do \
	    if $(MODEL_CHECK) $$name $$source $$constants < /dev/null; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0; }

# Break each rule once and see its counterexample
model-broken:
	@printf '%s\n' "$$MODEL_BROKEN" | { \
	  passed=0; failed=0; \
	  while IFS='|' read -r expect run; do \
	    set -- $$run; name=$$1; shift; \
	    if $(MODEL_CHECK) --expect "$$expect" broken_$$name "$$@" < /dev/null; \
	    then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0; }
