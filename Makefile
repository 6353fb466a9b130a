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
	$(MAKE) -C model

sim: sim-channel sim-top

# what CI builds and checks of the flow
ci-flow: $(ALL_TARGETS)

clean-channel:
	rm -rf $(CH_BUILD)
