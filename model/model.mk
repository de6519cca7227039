# ============================================================================
# model.mk  Model checks of the staging protocol and bank hash
# ============================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CPP     ?= cpp -x c -P -traditional -undef
MODEL_CC      ?= gcc
MODEL_CFLAGS  ?= -std=c11 -O2 -mcx16
RUMUR         ?= rumur
PYTHON        ?= python3

MODEL_SOURCES := $(MODEL_DIR)/staging_protocol.m $(MODEL_DIR)/dir_pipeline.m

# ----------------------------------------------------------------------------
# Runs: model, preprocessor switches, expected outcome
# ----------------------------------------------------------------------------

# A run expected to pass must end with no error. A broken variant must stop
# with the message given, which shows that its check can fail.

PROTOCOL_DEEP := -DWINDOW_SIZE=5 -DBLOCK_COUNT=4 -DTABLE_SIZE=3 -DCORNER_COUNT=1
BANKS_ONE     := -DBANK_COUNT=2 -DSET_COUNT=1 -DTABLE_SIZE=1
BANKS_TWO     := -DBANK_COUNT=2 -DSET_COUNT=1 -DTABLE_SIZE=2

protocol.model                 := staging_protocol
protocol.defines               :=
protocol.expect                := pass
protocol_deep.model            := staging_protocol
protocol_deep.defines          := $(PROTOCOL_DEEP)
protocol_deep.expect           := pass
pipeline_sets.model            := dir_pipeline
pipeline_sets.defines          :=
pipeline_sets.expect           := pass
pipeline_banks.model           := dir_pipeline
pipeline_banks.defines         := $(BANKS_ONE)
pipeline_banks.expect          := pass
pipeline_banks_table2.model    := dir_pipeline
pipeline_banks_table2.defines  := $(BANKS_TWO)
pipeline_banks_table2.expect   := pass
pipeline_scrub.model           := dir_pipeline
pipeline_scrub.defines         := -DSCRUB
pipeline_scrub.expect          := pass

broken_evict_pending.model     := staging_protocol
broken_evict_pending.defines   := -DEVICT_PENDING
broken_evict_pending.expect    := invariant "no pending way is evicted" failed
broken_demand_lock.model       := staging_protocol
broken_demand_lock.defines     := -DNO_DEMAND_LOCK
broken_demand_lock.expect      := head read a block that its triangle does not reference
broken_no_eiu.model            := staging_protocol
broken_no_eiu.defines          := -DNO_EIU
broken_no_eiu.expect           := head read a block that its triangle does not reference
broken_demand_allocate.model   := staging_protocol
broken_demand_allocate.defines := -DDEMAND_ALLOCATE
broken_demand_allocate.expect  := deadlock
broken_reset_ids.model         := staging_protocol
broken_reset_ids.defines       := -DRESET_FORGETS
broken_reset_ids.expect        := beat for an ID with no read outstanding
broken_flush_keep.model        := staging_protocol
broken_flush_keep.defines      := -DFLUSH_KEEP
broken_flush_keep.expect       := head read a block that its triangle does not reference
broken_head_skip.model         := staging_protocol
broken_head_skip.defines       := -DHEAD_SKIP
broken_head_skip.expect        := triangles left out of order
broken_one_bypass.model        := dir_pipeline
broken_one_bypass.defines      := -DONE_BYPASS
broken_one_bypass.expect       := invariant "a block is staged in one way at most" failed
broken_free_one.model          := dir_pipeline
broken_free_one.defines        := $(BANKS_ONE) -DFREE_ONE
broken_free_one.expect         := evicted-in-use table overflow
broken_table_check.model       := dir_pipeline
broken_table_check.defines     := -DNO_TABLE_CHECK
broken_table_check.expect      := head read a block that its triangle does not reference
broken_no_scrub.model          := dir_pipeline
broken_no_scrub.defines        := -DSCRUB -DNO_SCRUB
broken_no_scrub.expect         := invariant "no live last-seen position aliases" failed
margin_head_guard.model        := dir_pipeline
margin_head_guard.defines      := $(BANKS_TWO) -DNO_HEAD_GUARD
margin_head_guard.expect       := pass
margin_late_eiu.model          := dir_pipeline
margin_late_eiu.defines        := $(BANKS_TWO) -DLATE_EIU
margin_late_eiu.expect         := pass

MODEL_RUNS := protocol protocol_deep pipeline_sets pipeline_banks pipeline_banks_table2 \
              pipeline_scrub broken_evict_pending broken_demand_lock broken_no_eiu \
              broken_demand_allocate broken_reset_ids broken_flush_keep broken_head_skip \
              broken_one_bypass broken_free_one broken_table_check broken_no_scrub \
              margin_head_guard margin_late_eiu

MODEL_RESULTS := $(MODEL_RUNS:%=$(MODEL_BUILD)/%.result)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model model-hash model-clean

model: model-hash $(MODEL_RESULTS)
	@printf '%-24s %-8s %-6s %10s %8s\n' run outcome status states seconds | tee $(MODEL_BUILD)/summary.txt
	@cat $(MODEL_RESULTS) | tee -a $(MODEL_BUILD)/summary.txt
	@awk '$$3 != "ok" { bad = 1 } END { exit bad }' $(MODEL_RESULTS)

# The rejected hash must fail, so that the enumeration is seen to catch it
model-hash: | $(MODEL_BUILD)
	$(PYTHON) $(MODEL_DIR)/ppf_model.py hash
	@if $(PYTHON) $(MODEL_DIR)/ppf_model.py hash --rejected > $(MODEL_BUILD)/hash_rejected.log; then \
	    echo "bank hash check passed the rejected hash"; exit 1; \
	fi
	@echo "bank hash check rejects the hash of review R11"

$(MODEL_BUILD):
	mkdir -p $@

# Runs go one after another, each on MODEL_THREADS threads
$(MODEL_BUILD)/%.result: $(MODEL_SOURCES) | $(MODEL_BUILD)
	$(MODEL_CPP) $($*.defines) $(MODEL_DIR)/$($*.model).m > $(MODEL_BUILD)/$*.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log | tail -1); \
	if [ $$code -eq 124 ]; then outcome=timeout; \
	elif [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$*.log; then outcome=pass; \
	elif [ $$code -eq 1 ]; then outcome=error; \
	else outcome=crash; fi; \
	status=FAIL; \
	if [ '$($*.expect)' = pass ]; then \
	    [ $$outcome = pass ] && status=ok; \
	else \
	    [ $$outcome = error ] && grep -qF '$($*.expect)' $(MODEL_BUILD)/$*.log && status=ok; \
	fi; \
	printf '%-24s %-8s %-6s %10s %8s\n' $* $$outcome $$status "$${states:-none}" $$seconds > $@

model-clean:
	rm -rf $(MODEL_BUILD)

# Serial order, also under make -j
model_chain = $(if $(word 2,$1),$(eval $(MODEL_BUILD)/$(word 2,$1).result: | $(MODEL_BUILD)/$(word 1,$1).result)$(call model_chain,$(wordlist 2,$(words $1),$1)))
$(call model_chain,$(MODEL_RUNS))
