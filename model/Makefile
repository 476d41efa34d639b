BUILD ?= ../build/model
THREADS ?= 2
RUMUR ?= rumur
CC ?= cc
MODELS := miss_protocol bank_pipeline

.PHONY: model counterexamples clean check-rumur $(addprefix run-,$(MODELS))
.SECONDARY:

model: $(addprefix run-,$(MODELS))

check-rumur:
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | check-rumur $(BUILD)
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on an error, a deadlock or a cover never hit
$(addprefix run-,$(MODELS)): run-%: $(BUILD)/%.verifier
	@echo "checking $*"
	@$< > $(BUILD)/$*.log 2>&1 || { sed -n '/error trace for/,+2p' $(BUILD)/$*.log; echo "$*: FAILED, trace in $(BUILD)/$*.log"; exit 1; }
	@grep -q 'No error found' $(BUILD)/$*.log || { echo "$*: no result in $(BUILD)/$*.log"; exit 1; }
	@grep 'cover ".*" hit' $(BUILD)/$*.log
	@grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in' $(BUILD)/$*.log

# each case turns design choices off and must fail with the given message,
# and one thread keeps the search breadth first for a shortest trace
define counterexample
counterexamples: $(BUILD)/$(1).log

$(BUILD)/$(1).log: $(2).m | check-rumur $(BUILD)
	sed $(foreach flag,$(3),-e 's/^  $(flag): true;/  $(flag): false;/') $$< > $(BUILD)/$(1).m
	$(foreach flag,$(3),grep -q '^  $(flag): false;' $(BUILD)/$(1).m &&) true
	$(RUMUR) --threads 1 --pack-state off --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1).verifier $(BUILD)/$(1).c -lpthread
	@if $(BUILD)/$(1).verifier > $$@.part 2>&1; then echo "$(1): no counterexample found"; exit 1; fi
	@grep -q '$(4)' $$@.part || { sed -n '/error trace for/,+2p' $$@.part; echo "$(1): failed for another reason"; exit 1; }
	@mv $$@.part $$@
	@echo "$(1): $(4), trace in $$@"
endef

$(eval $(call counterexample,no_ordering,miss_protocol,IN_ORDER_TO_SLICE,wake for a ray that is not parked))
$(eval $(call counterexample,no_recheck,miss_protocol,INSTALL_RECHECK,a line in at most one way))
$(eval $(call counterexample,stop_at_bank,miss_protocol,STOP_AT_SLICE,deadlock))
$(eval $(call counterexample,no_requalify,bank_pipeline,REQUALIFY ERROR_BEATS,waiter added to a free entry))
$(eval $(call counterexample,no_requalify_error,bank_pipeline,REQUALIFY,waiter added to a free entry))
$(eval $(call counterexample,no_bypass,bank_pipeline,BYPASS,a line in at most one fill entry))
$(eval $(call counterexample,wake_on_free,bank_pipeline,WAKE_WHILE_FREE,deadlock))
$(eval $(call counterexample,no_bypass_third,bank_pipeline,BYPASS_THIRD,a line in at most one fill entry))
$(eval $(call counterexample,no_hold,bank_pipeline,HOLD,a miss ends in exactly one outcome))
$(eval $(call counterexample,pick_with_taken,bank_pipeline,PICK_WITHOUT_TAKEN,entry allocated while valid))

clean:
	rm -rf $(BUILD)
