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

# CI: the bench, coverage and mutants of both levels, the flow of both levels at full size with
# the slack gate against signoff/pending, the early sign-off and the floorplan checks of each
# placed level, the four-state reset checks, and the scan shift and equivalence of both levels
SIGNOFF ?= signoff
CI_OUT := $(BUILD)/ci
CI_LOGS := $(CI_OUT)/logs

# threads: the flow takes THREADS and ROUTE_THREADS, the top's bench CI_BENCH_CORES and the
# checks CI_CHECK_CORES, which is also what the simulator and the equivalence checker are given
CI_CORES ?= 15
CI_BENCH_CORES ?= 3
CI_CHECK_CORES := 4
CI_BENCH_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci-bench ci-bench-channel ci-bench-top ci-early ci-early-channel ci-early-top
ci-bench: ci-bench-channel ci-bench-top

# the partition's bench runs in the checks lane of make ci
ci-bench-channel: CI_BENCH_JOBS = $(CI_CHECK_CORES)
ci-bench-top: CI_BENCH_JOBS = $(CI_BENCH_CORES)

ci-bench-channel ci-bench-top: ci-bench-%:
	$(SIGNOFF) run signoff/mtc_$*.toml -j $(CI_BENCH_JOBS) --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/bench-$*

ci-early: ci-early-channel ci-early-top

ci-early-channel: $(CH_BUILD)/place/placed.odb
	$(SIGNOFF) run signoff/mtc_channel.toml -j $(CI_CHECK_CORES) --early $(CH_BUILD)/place/placed.def

# the top's early run reads the partition's abstract and all three of its timing views
ci-early-top: $(TOP_BUILD)/place/mtc_top.odb $(CH_LIBS) $(CH_LEF)
	$(SIGNOFF) run signoff/mtc_top.toml -j $(CI_CHECK_CORES) --early $(TOP_BUILD)/place/mtc_top.def

# make ci runs the steps below in three lanes side by side, one step at a time in each lane. A
# step is a make of its own, one job at a time, with its output in $(CI_LOGS)/STEP.log.
# A step that reads the flow's files names them with -o, so that its make takes them as built
# and never walks the flow's rules. The flow lane's make rewrites their stamp files meanwhile, and
# two makes on one stamp can fail each other.
CI_STEPS :=

# $(call ci_step,step,steps before it,make goals,flow files that it reads)
define ci_step
CI_STEPS += $(1)
ci-step-$(1): $(addprefix ci-step-,$(2))
ci-step-$(1): CI_GOALS = $(3)
ci-step-$(1): CI_READS = $(4)
endef

# flow lane
$(eval $(call ci_step,flow-channel-place,,place-channel))
$(eval $(call ci_step,flow-channel-route,flow-channel-place,finish-channel))
$(eval $(call ci_step,flow-top-place,flow-channel-route,channel place-top))
$(eval $(call ci_step,flow-top-route,flow-top-place,ci-flow))
$(eval $(call ci_step,scan-top,flow-top-route,scan-top))
$(eval $(call ci_step,check-flow-top,scan-top,check-flow-top,$(TOP_BUILD)/final/mtc_top.odb))

# bench lane: the top's bench alone, which takes some 20 minutes
$(eval $(call ci_step,bench-top,,ci-bench-top))

# checks lane
$(eval $(call ci_step,xcheck,,xcheck))
$(eval $(call ci_step,early-channel,xcheck flow-channel-place,ci-early-channel,$(CH_BUILD)/place/placed.odb))
$(eval $(call ci_step,scan-channel,early-channel flow-channel-place,scan-channel))
$(eval $(call ci_step,bench-channel,scan-channel,ci-bench-channel))
$(eval $(call ci_step,check-flow-channel,bench-channel flow-channel-route,check-flow-channel,\
  $(CH_BUILD)/final/mtc_channel.def))
$(eval $(call ci_step,equivalence-channel,check-flow-channel flow-channel-route,equivalence-channel,\
  $(CH_VIEWS)/mtc_channel.v))
$(eval $(call ci_step,early-top,equivalence-channel flow-top-place,ci-early-top,\
  $(TOP_BUILD)/place/mtc_top.odb $(CH_LIBS) $(CH_LEF)))
$(eval $(call ci_step,equivalence-top,early-top flow-top-route,equivalence-top,$(EQ_TOP_NETLIST)))

# Sub-makes are named through other variables, so that make -n lists these recipes and does
# not run them. A step's make gets the flags of make ci without its job server, which it would
# otherwise reset with a warning. A step that runs past CI_STEP_TIMEOUT seconds (two hours, for
# the top's routing and ECO) is stopped and
# fails.
CI_MAKE = $(MAKE)
CI_STEP_MAKE = $(MAKE)
CI_STEP_FLAGS = $(filter-out --jobserver-auth=% --sync-mutex=%,$(MAKEFLAGS))
CI_STEP_TIMEOUT ?= 7200

.PHONY: ci ci-steps $(addprefix ci-step-,$(CI_STEPS))
ci:
	@flow=$$(printf '%s\n' $(THREADS) $(ROUTE_THREADS) $(TOP_ROUTE_THREADS) $(CI_CHECK_CORES) | sort -n | tail -n 1); \
	total=$$(( flow + $(CI_BENCH_CORES) + $(CI_CHECK_CORES) )); \
	echo "ci: $$total threads (flow $$flow, top's bench $(CI_BENCH_CORES), checks $(CI_CHECK_CORES)), logs in $(CI_LOGS)"; \
	[ $$total -le $(CI_CORES) ] || { echo "ci: more than CI_CORES ($(CI_CORES)) threads"; exit 1; }
	@rm -rf $(CI_LOGS) $(CI_OUT)/summary.txt
	@start=$$(date +%s); rc=0; \
	$(CI_MAKE) -j3 -Oline --no-print-directory ci-steps || rc=$$?; \
	echo; failed=0; \
	for step in $(CI_STEPS); do \
	  grep "^$$step " $(CI_OUT)/summary.txt 2>/dev/null || echo "$$step not run"; \
	  grep -q "^$$step  *pass " $(CI_OUT)/summary.txt 2>/dev/null || failed=$$((failed + 1)); \
	done; \
	minutes=$$(( ($$(date +%s) - start) / 60 )); \
	if [ $$rc -eq 0 ] && [ $$failed -eq 0 ]; then \
	  echo "CI PASS, $(words $(CI_STEPS)) steps in $$minutes min"; \
	else \
	  echo "CI FAIL, $$failed of $(words $(CI_STEPS)) steps failed or not run, after $$minutes min"; exit 1; \
	fi

ci-steps: $(addprefix ci-step-,$(CI_STEPS))

$(addprefix ci-step-,$(CI_STEPS)): ci-step-%:
	@echo "$* started"
	@mkdir -p $(CI_LOGS); log=$(CI_LOGS)/$*.log; start=$$(date +%s); rc=0; \
	MAKEFLAGS='$(CI_STEP_FLAGS)' timeout $(CI_STEP_TIMEOUT) $(CI_STEP_MAKE) -j1 -Onone --no-print-directory \
	  $(addprefix -o ,$(CI_READS)) $(CI_GOALS) < /dev/null > $$log 2>&1 || rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$rc -eq 0 ]; then verdict=pass; elif [ $$rc -eq 124 ]; then verdict=TIMEOUT; else verdict=FAIL; fi; \
	last=$$(grep -v -e '^[[:space:]]*$$' -e '^make' $$log | tail -n 1 | cut -c1-80); \
	printf '%-20s %-7s %5d s  %s\n' $* $$verdict $$seconds "$$last" | tee -a $(CI_OUT)/summary.txt; \
	[ $$rc -eq 0 ] || { tail -n 25 $$log | sed 's/^/    /'; echo "$* failed (exit $$rc), log in $$log"; exit 1; }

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

# Hold buffers of the top's final layout by clock, endpoint group, stage and chain. Each scene
# is a flat session of its own (about 12 minutes and 8 GB each), and the table step joins them
# with the stage databases and the cell area of check_shares.py. Outside CI.
HOLD_OUT := $(BUILD)/hold
HOLD_SCENES ?= func_SS func_FF shift_SS shift_FF
HOLD_TABLES := $(foreach scene,$(HOLD_SCENES),$(HOLD_OUT)/$(scene).txt)
HOLD_TIMEOUT ?= 3600
HOLD_ENV := BUILD=$(BUILD) CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS)
# stage databases as STAGE=FILE, when not the flow's own (see the script)
HOLD_STAGES ?=
HOLD_COMMAND ?= make hold-breakdown-top

.PHONY: hold-breakdown-top
hold-breakdown-top: $(HOLD_TABLES) $(TOP_BUILD)/final/mtc_top.odb $(TOP_CHANNEL_VIEWS)/mtc_channel.lef
	@mkdir -p $(REPORTS)
	$(HOLD_ENV) STAGES="$(HOLD_STAGES)" STEP=table TABLES="$(HOLD_TABLES)" \
	  OUT=$(REPORTS)/hold_breakdown_top.txt COMMAND="$(HOLD_COMMAND)" tclsh scripts/hold_breakdown.tcl
	@cat $(REPORTS)/hold_breakdown_top.txt

# A table is kept only when its session ends in its done line.
$(HOLD_OUT)/%.txt: $(TOP_BUILD)/final/mtc_top.odb $(TOP_CHANNEL_VIEWS)/mtc_channel.v scripts/hold_breakdown.tcl
	@mkdir -p $(@D)
	@rm -f $@; rc=0; \
	$(HOLD_ENV) STEP=paths MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$@.part \
	  timeout $(HOLD_TIMEOUT) $(STA) -threads 1 -exit scripts/hold_breakdown.tcl < /dev/null \
	  > $(HOLD_OUT)/$*.log 2>&1 || rc=$$?; \
	last=$$(grep -v '^[[:space:]]*$$' $(HOLD_OUT)/$*.log | tail -n 1); echo "$$last"; \
	if [ $$rc -ne 0 ] || [ "$$last" != "HOLD PATHS DONE $(subst _, ,$*)" ]; then \
	  echo "hold paths of $* failed (exit $$rc, log $(HOLD_OUT)/$*.log)"; exit 1; fi; \
	mv $@.part $@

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

# the same comparison like for like: pessimism removal off on both sides and the ring_clk crossing
# bound counting clock latency on both sides (reasons in scripts/compare_views.tcl)
COMPARE_MATCHED_OUT := $(BUILD)/compare_matched
.PHONY: compare-views-matched
compare-views-matched: $(CH_LIBS) $(CH_VIEWS)/mtc_channel.v $(TOP_BUILD)/final/mtc_top.odb \
  scripts/compare_views.tcl constraints/mtc_top_func.sdc
	@mkdir -p $(COMPARE_MATCHED_OUT)
	MATCHED=1 SIDE=view CORNER=$(COMPARE_CORNER) OUT=$(COMPARE_MATCHED_OUT) sta -no_init -no_splash -threads $(THREADS) -exit scripts/compare_views.tcl
	MATCHED=1 SIDE=flat CORNER=$(COMPARE_CORNER) OUT=$(COMPARE_MATCHED_OUT) sta -no_init -no_splash -threads $(THREADS) -exit scripts/compare_views.tcl
	SIDE=compare CORNER=$(COMPARE_CORNER) OUT=$(COMPARE_MATCHED_OUT) tclsh scripts/compare_views.tcl
