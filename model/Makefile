# Model checks of the link and merge and of the compressor pipeline

BUILD ?= ../build/model
RUMUR ?= rumur
CC = cc
CFLAGS = -O2 -mcx16
TIME_LIMIT = 300

# every model has one rule that is always enabled, so "stuck" catches a guard
# that blocks a state, and deadlock proper is checked by the liveness property
RUMUR_FLAGS = --threads 1 --deadlock-detection stuck

MODELS = link_merge dcmp_pipe

.PHONY: all mutants clean $(MODELS)
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%.bin

all: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@.tmp $<
	mv $@.tmp $@

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# pass only on a clean exit that also prints the verifier's closing verdict
$(MODELS): %: $(BUILD)/%.bin
	@echo "checking $@"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  tail -n 80 $(BUILD)/$@.log; echo "$@: FAILED (exit $$status)"; exit 1; \
	fi; \
	grep -E "states, [0-9]+ rules fired" $(BUILD)/$@.log; echo "$@: passed"

# Each mutant changes one size to a value that must fail with the given message.
# Usage: $(call expect_failure,name,model,sed expression,message)
define expect_failure
	@mkdir -p $(BUILD)/mutants
	sed '$(3)' $(2).m > $(BUILD)/mutants/$(1).m
	@cmp -s $(2).m $(BUILD)/mutants/$(1).m && { echo "$(1): sed changed nothing"; exit 1; } || true
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/mutants/$(1).c $(BUILD)/mutants/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/mutants/$(1).bin $(BUILD)/mutants/$(1).c -lpthread
	@status=0; timeout $(TIME_LIMIT) $(BUILD)/mutants/$(1).bin > $(BUILD)/mutants/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "$(4)" $(BUILD)/mutants/$(1).log; then \
	  echo "$(1): failed as expected ($(4))"; \
	else \
	  tail -n 40 $(BUILD)/mutants/$(1).log; echo "$(1): expected \"$(4)\", exit $$status"; exit 1; \
	fi
endef

mutants:
	$(call expect_failure,short_top_reset,link_merge,s/RESET_MIN : 3;/RESET_MIN : 2;/,bound decreased)
	$(call expect_failure,small_reserve,dcmp_pipe,s/RESERVE : 2;/RESERVE : 1;/,skid queue overflow)
	$(call expect_failure,short_reset,dcmp_pipe,s/RESET_MIN : 3;/RESET_MIN : 1;/,delta record against an invalid decoder entry)

clean:
	rm -rf $(BUILD)
