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
ci: ci-bench ci-flow ci-early check-flow-channel check-flow-top xcheck scan-channel scan-top \
  equivalence-channel equivalence-top

ci-bench:
	$(SIGNOFF) run signoff/mtc_channel.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench-channel
	$(SIGNOFF) run signoff/mtc_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench-top

ci-early: ci-flow
	$(SIGNOFF) run signoff/mtc_channel.toml --early $(CH_BUILD)/place/placed.def
	$(SIGNOFF) run signoff/mtc_top.toml --early $(TOP_BUILD)/place/mtc_top.def

# flat timing of the top with its four routed partitions, one mode and corner a session (outside
# CI, about 12 minutes each); it fails on any negative slack
FLAT_OUT := $(BUILD)/flat
FLAT_MODES ?= func shift
FLAT_CORNERS := SS TT FF
.PHONY: flat-timing
flat-timing: $(TOP_BUILD)/final/mtc_top.odb
	@mkdir -p $(FLAT_OUT)
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  CORNER=$$corner MODE=$$mode OUT=$(FLAT_OUT)/$${mode}_$$corner.txt sta -exit scripts/flat_timing.tcl \
	    > $(FLAT_OUT)/$${mode}_$$corner.log 2>&1 || status=1; \
	  tail -n 1 $(FLAT_OUT)/$${mode}_$$corner.log; \
	done; done; exit $$status

# the flow's final slack in every scene and the router's violations, against signoff/pending
.PHONY: check-flow-channel check-flow-top
check-flow-channel: $(CH_BUILD)/final/mtc_channel.def
	python3 scripts/check_flow.py --level mtc_channel --build $(BUILD)

check-flow-top: $(TOP_BUILD)/final/mtc_top.odb
	python3 scripts/check_flow.py --level mtc_top --build $(BUILD)

# Skew, insertion and clock slew of each level's final layout, one mode and corner a session.
# The top is read flat with its four partitions, so that its figures run from the block's pins
# to every register.
STA ?= sta
REPORTS := $(BUILD)/reports
CLOCK_MODES := func shift
CLOCK_CORNERS := SS TT FF
CLOCK_TIMEOUT ?= 3600

.PHONY: clock-tree-channel clock-tree-top
clock-tree-channel: CLOCK_LEVEL = mtc_channel
clock-tree-channel: $(CH_VIEWS)/mtc_channel.v
clock-tree-top: CLOCK_LEVEL = mtc_top
clock-tree-top: $(TOP_BUILD)/final/mtc_top.odb $(CH_VIEWS)/mtc_channel.v

clock-tree-channel clock-tree-top:
	@mkdir -p $(REPORTS)/clock_tree
	@report=$(REPORTS)/clock_tree_$(CLOCK_LEVEL).txt; \
	echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD 2>/dev/null || echo ' with local changes')" > $$report; \
	status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  run=$(REPORTS)/clock_tree/$(CLOCK_LEVEL)_$${mode}_$$corner; rc=0; \
	  LEVEL=$(CLOCK_LEVEL) MODE=$$mode CORNER=$$corner BUILD=$(BUILD) OUT=$$run.txt \
	    timeout $(CLOCK_TIMEOUT) $(STA) -threads $(THREADS) -exit scripts/clock_tree.tcl < /dev/null \
	    > $$run.log 2>&1 || rc=$$?; \
	  grep -E '^$(CLOCK_LEVEL) ' $$run.log | tee -a $$report; \
	  last=$$(grep -v '^[[:space:]]*$$' $$run.log | tail -n 1); \
	  if [ $$rc -ne 0 ] || [ "$$last" != "CLOCK TREE PASS $(CLOCK_LEVEL) $$mode $$corner" ]; then \
	    echo "CLOCK TREE FAIL $(CLOCK_LEVEL) $$mode $$corner (exit $$rc, log $$run.log)" | tee -a $$report; \
	    status=1; \
	  fi; \
	done; done; exit $$status

# Hold buffers by crossings, SRAM pins and scan, and the SLVT share, of each level's final DEF
.PHONY: hold-report-channel hold-report-top
hold-report-channel: HOLD_LEVEL = channel
hold-report-channel: HOLD_DEF = $(CH_BUILD)/final/mtc_channel.def
hold-report-channel: $(CH_BUILD)/final/mtc_channel.def
hold-report-top: HOLD_LEVEL = top
hold-report-top: HOLD_DEF = $(TOP_BUILD)/final/mtc_top.def
hold-report-top: HOLD_ARGS = --lef $(CH_LEF)
hold-report-top: $(TOP_BUILD)/final/mtc_top.odb $(CH_LEF)

hold-report-channel hold-report-top:
	@mkdir -p $(REPORTS)
	@report=$(REPORTS)/hold_buffers_$(HOLD_LEVEL).txt; \
	{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD 2>/dev/null || echo ' with local changes')"; \
	  echo "def $(HOLD_DEF), written $$(date -r $(HOLD_DEF) '+%F %T' 2>/dev/null || echo never)"; \
	  echo "def sha256 $$(sha256sum $(HOLD_DEF) 2>/dev/null | cut -c1-16)"; echo; } > $$report; \
	rc=0; python3 scripts/check_shares.py --def $(HOLD_DEF) $(HOLD_ARGS) >> $$report || rc=$$?; \
	cat $$report; exit $$rc

# Sign-off of the whole design: every level built to GDS, a whole recorded sign-off run of each
# level, then the project's own checks, with a summary in build/signoff/summary.txt. Outside CI,
# and it needs the machine alone. SIGNOFF_FRESH=1 removes both levels' build folders first; in a
# clean checkout they are empty anyway.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_FRESH ?= 0

# the own checks as NAME=TARGET, where NAME is the key of a miss in signoff/pending
OWN_CHECKS := flow_channel=check-flow-channel flow_top=check-flow-top \
  floorplan_channel=check-channel floorplan_top=check-top \
  clock_tree_channel=clock-tree-channel clock_tree_top=clock-tree-top \
  hold_buffers_channel=hold-report-channel hold_buffers_top=hold-report-top \
  flat_timing=flat-timing xcheck=xcheck scan_channel=scan-channel scan_top=scan-top \
  equivalence_channel=equivalence-channel equivalence_top=equivalence-top

# The sub-make is named through another variable, so that make -n lists this recipe and does
# not run it.
SIGNOFF_MAKE = $(MAKE)

.PHONY: signoff
signoff:
	SUBMAKE="$(SIGNOFF_MAKE)" SIGNOFF="$(SIGNOFF)" BUILD="$(BUILD)" SIGNOFF_DIR="$(SIGNOFF_DIR)" \
	  FRESH="$(SIGNOFF_FRESH)" OWN_CHECKS="$(OWN_CHECKS)" CH_VIEWS="$(CH_VIEWS)" \
	  sh scripts/signoff_all.sh

# the top's timing against the partition's views, compared with flat timing at every partition
# pin; it fails where the two differ by more than 10 ps
COMPARE_CORNER ?= SS
COMPARE_OUT := $(BUILD)/compare
.PHONY: compare-views
compare-views: $(CH_LIBS) $(CH_VIEWS)/mtc_channel.v $(TOP_BUILD)/final/mtc_top.odb scripts/compare_views.tcl \
  constraints/mtc_top_func.sdc
	@mkdir -p $(COMPARE_OUT)
	SIDE=view CORNER=$(COMPARE_CORNER) OUT=$(COMPARE_OUT) sta -no_init -no_splash -threads $(THREADS) -exit scripts/compare_views.tcl
	SIDE=flat CORNER=$(COMPARE_CORNER) OUT=$(COMPARE_OUT) sta -no_init -no_splash -threads $(THREADS) -exit scripts/compare_views.tcl
	SIDE=compare CORNER=$(COMPARE_CORNER) OUT=$(COMPARE_OUT) tclsh scripts/compare_views.tcl
