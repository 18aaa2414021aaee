RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
LIMIT ?= 300
SET_BYTES ?= 1073741824
BUILD ?= ../build/formal

# RUNS: the model, then the constants that this run sets

messages_dma := cre_messages TIMER_USER=false
messages_timer := cre_messages DMA_ENGINE=false
pipeline_dma_sets := cre_pipeline TIMER_SIDE=false FILL_SIDE=false
pipeline_dma_ways := cre_pipeline TIMER_SIDE=false FILL_SIDE=false SETS=1 WAYS=3 PIN_ENTRIES=2 REAL_PINS_MAX=3
pipeline_timer := cre_pipeline DMA_SIDE=false FILL_SIDE=false
pipeline_fills_sets := cre_pipeline DMA_SIDE=false TIMER_SIDE=false RRPV_MAX=0 CLEARS=3
pipeline_fills_ways := cre_pipeline DMA_SIDE=false TIMER_SIDE=false SETS=1 WAYS=3
pipeline_combined := cre_pipeline TIMER_SIDE=false SETS=1

MODEL_RUNS := messages_dma messages_timer pipeline_dma_sets pipeline_dma_ways \
              pipeline_timer pipeline_fills_sets pipeline_fills_ways pipeline_combined

# VARIANTS: each breaks one rule and must end in a counterexample of the
# named property

saturate_messages := cre_messages CONTEXTS=2 TIMER_USER=false SATURATE_PIN_COUNT=true
saturate_messages_fails := pin table and overflow count cover every pin held
window_messages := cre_messages CONTEXTS=2 DMA_ENGINE=false WINDOW_PROTECTS_IN_FLIGHT=true
window_messages_fails := victim is pinned by a timer arm
no_compare_dma := cre_messages CONTEXTS=2 TIMER_USER=false IGNORE_VICTIMS=true
no_compare_dma_fails := DMA engine moves data of a context that was evicted
no_compare_timer := cre_messages CONTEXTS=2 DMA_ENGINE=false IGNORE_VICTIMS=true
no_compare_timer_fails := timer user protects a context that was evicted
short_history_dma := cre_pipeline TIMER_SIDE=false FILL_SIDE=false HISTORY_SHORT=true
short_history_dma_fails := victim is DMA pinned
short_history_timer := cre_pipeline DMA_SIDE=false FILL_SIDE=false HISTORY_SHORT=true
short_history_timer_fails := victim is timer pinned
saturate_pipeline := cre_pipeline TIMER_SIDE=false FILL_SIDE=false SATURATE_PIN_COUNT=true
saturate_pipeline_fails := unpin matches no entry and the overflow count is zero
merged_in_free_slot := cre_pipeline DMA_SIDE=false TIMER_SIDE=false RRPV_MAX=0 FREE_SLOT_TAKES_MERGED=true
merged_in_free_slot_fails := memory equals the architectural set state
skip_after_merge := cre_pipeline DMA_SIDE=false TIMER_SIDE=false RRPV_MAX=0 SKIP_AGAINST_MERGED_ROW=true
skip_after_merge_fails := memory equals the architectural set state
any_clear_first := cre_pipeline DMA_SIDE=false TIMER_SIDE=false RRPV_MAX=0 CLEARS=3 ANY_CLEAR_FIRST=true
any_clear_first_fails := a waiting clear is passed over

VARIANT_RUNS := saturate_messages window_messages no_compare_dma no_compare_timer \
                short_history_dma short_history_timer saturate_pipeline \
                merged_in_free_slot skip_after_merge any_clear_first

.NOTPARALLEL:
.SECONDARY:
.PHONY: model model-variants clean

model: $(addprefix run-,$(MODEL_RUNS))
	@cat $(addprefix $(BUILD)/,$(addsuffix .result,$(MODEL_RUNS)))

model-variants: $(addprefix variant-,$(VARIANT_RUNS))
	@cat $(addprefix $(BUILD)/,$(addsuffix .result,$(VARIANT_RUNS)))

$(BUILD):
	mkdir -p $@

# BUILD ONE RUN
# Copies the model, sets its constants (a name the model lacks is an error),
# generates the verifier and compiles it.
$(BUILD)/%: cre_messages.m cre_pipeline.m Makefile | $(BUILD)
	@test -n "$(firstword $($*))" || { echo "$*: no such run"; exit 1; }
	cp $(firstword $($*)).m $@.m
	@for setting in $(wordlist 2,99,$($*)); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: [^;]*;" $@.m || { echo "$*: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $@.m; \
	  grep -q "^  $$name: $$value;" $@.m || { echo "$*: $$name not set"; exit 1; }; \
	done
	$(RUMUR) --threads $(THREADS) --set-capacity $(SET_BYTES) --output $@.c $@.m
	$(CC) -std=c11 -O2 -mcx16 -o $@ $@.c -lpthread

# CHECK
# A run passes only when the verifier ends with "No error found" within the
# time limit, every cover was hit and its state count was printed.
run-%: $(BUILD)/%
	@status=0; \
	start=$$(date +%s); \
	timeout $(LIMIT) $< > $<.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	count=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $<.log | tail -1); \
	if [ $$status -eq 124 ]; then verdict="TIME-OUT after $(LIMIT) s"; \
	elif [ $$status -ne 0 ]; then verdict="FAIL, exit $$status"; \
	elif ! grep -q 'No error found' $<.log; then verdict="FAIL, no verdict"; \
	elif [ -z "$$count" ]; then verdict="FAIL, no state count"; \
	else verdict=PASS; fi; \
	printf '%-22s %-40s %5d s  %s\n' $* "$$count" $$seconds "$$verdict" | tee $<.result; \
	[ "$$verdict" = PASS ] || { grep -E 'failed|error|not hit|read of' $<.log | head -5; exit 1; }

variant-%: $(BUILD)/%
	@test -n "$($*_fails)" || { echo "$*: no expected property"; exit 1; }
	@status=0; \
	timeout $(LIMIT) $< > $<.log 2>&1 || status=$$?; \
	count=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $<.log | tail -1); \
	if [ $$status -eq 124 ]; then verdict="TIME-OUT, no counterexample"; \
	elif [ $$status -eq 0 ]; then verdict="FAIL, no counterexample"; \
	elif grep -q 'The following is the error trace' $<.log \
	     && grep -qF '$($*_fails)' $<.log; then verdict="counterexample as expected"; \
	else verdict="FAIL, other error"; fi; \
	printf '%-22s %-40s %s\n' $* "$$count" "$$verdict" | tee $<.result; \
	[ "$$verdict" = "counterexample as expected" ] || { grep -E 'failed|error' $<.log | head -5; exit 1; }

clean:
	rm -rf $(BUILD)
