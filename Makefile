# Kleinia-MTC build. Stage targets per level (synth-channel, floorplan-channel, place-channel,
# views-channel, synth-top, ...) and the tool commands behind them are in tools/*.mk.

.DEFAULT_GOAL := all

# each level's make include adds its final targets
ALL_TARGETS := channel

include tools/flow.mk
include $(filter-out tools/flow.mk,$(sort $(wildcard tools/*.mk)))

.PHONY: all model sim ci-flow clean-channel
all: $(ALL_TARGETS)

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

sim: sim-channel sim-top

# what CI builds and checks of the flow: both levels through detailed routing
ci-flow: $(ALL_TARGETS) final-top

clean-channel:
	rm -rf $(CH_BUILD)

# CI: the bench on the RTL at both levels, the flow at full size, the early sign-off on each
# placed level, the floorplan checks, and the project's own reset and scan checks
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-bench ci-early
ci: ci-bench ci-flow ci-early xcheck scan-channel

ci-bench:
	$(SIGNOFF) run signoff/mtc_channel.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench-channel
	$(SIGNOFF) run signoff/mtc_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench-top

ci-early: ci-flow
	$(SIGNOFF) run signoff/mtc_channel.toml --early $(CH_BUILD)/place/placed.def
	$(SIGNOFF) run signoff/mtc_top.toml --early $(TOP_BUILD)/place/mtc_top.def

# flat timing of the top with its four routed partitions, one corner a session (outside CI,
# about 12 minutes a corner); it fails on any negative slack
FLAT_OUT := $(BUILD)/flat
FLAT_CORNERS := SS TT FF
.PHONY: flat-timing
flat-timing: $(TOP_BUILD)/final/mtc_top.odb
	@mkdir -p $(FLAT_OUT)
	@status=0; for corner in $(FLAT_CORNERS); do \
	  CORNER=$$corner MODE=func OUT=$(FLAT_OUT)/func_$$corner.txt sta -exit scripts/flat_timing.tcl \
	    > $(FLAT_OUT)/func_$$corner.log 2>&1 || status=1; \
	  tail -n 1 $(FLAT_OUT)/func_$$corner.log; \
	done; exit $$status
