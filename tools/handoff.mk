# Hand-off views of both levels for chip integration: the top's timing views, and the collection
# of every level's files with their checksums into $(HANDOFF). It takes the flow's variables and
# macros from tools/flow.mk and tools/flow_top.mk.

HANDOFF := $(BUILD)/handoff
TOP_HANDOFF_VIEWS := $(TOP_BUILD)/views

# The views SDC of the top, made like the partition's: no driving cell, which the view would
# count into every arc, and no clock uncertainty, which the chip adds on the instance. The
# derates stay, as in the partition's views. Continued lines are joined first so that a
# removed command leaves no stray tail.
$(TOP_HANDOFF_VIEWS)/views.sdc: $(TOP_SDC) FORCE
	@mkdir -p $(@D)
	@awk '{ line = line $$0 } /\\$$/ { sub(/\\$$/, "", line); next } { print line; line = "" }' $< \
	  | grep -v -E '^[[:space:]]*(set_driving_cell|set_clock_uncertainty)' \
	  > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_HANDOFF_VIEWS)/inputs.sha256: $(TOP_BUILD)/final/mtc_top.odb $(TOP_ALL_VIEWS) \
  flow/handoff/views_top.tcl flow/common/kit.tcl FORCE
	$(call stamp)

# timing view of the routed top, a session for each corner
$(TOP_HANDOFF_VIEWS)/mtc_top_%.lib: $(TOP_HANDOFF_VIEWS)/inputs.sha256 $(TOP_HANDOFF_VIEWS)/views.sdc
	@rm -f $@
	$(call run,views_$*,env CORNER=$(shell echo $* | tr a-z A-Z) SDC=$(@D)/views.sdc \
	  IN=$(TOP_BUILD)/final SPEF=$(TOP_BUILD)/final/mtc_top_$*.spef CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) \
	  OUT=$(@D) NUM_THREADS=$(THREADS) $(LAYPNR) -exit flow/handoff/views_top.tcl)
	@test -s $@ || { echo "$@ not written, log in $(@D)/logs/views_$*.log"; exit 1; }

# what each level hands over; the first file is its routed database
CORNERS_LOWER := ss tt ff
HANDOFF_CHANNEL := $(CH_BUILD)/route/route.odb $(CH_GDS) $(CH_LEF) $(CH_LIBS) $(CH_VIEWS)/mtc_channel.v \
  $(foreach c,$(CORNERS_LOWER),$(CH_VIEWS)/mtc_channel_$(c).spef) \
  $(CH_VIEWS)/mtc_channel_func.sdc $(CH_VIEWS)/mtc_channel_shift.sdc
HANDOFF_TOP := $(TOP_BUILD)/final/mtc_top.odb $(TOP_BUILD)/final/mtc_top.gds $(TOP_BUILD)/final/mtc_top.lef \
  $(foreach c,$(CORNERS_LOWER),$(TOP_HANDOFF_VIEWS)/mtc_top_$(c).lib) $(TOP_BUILD)/final/mtc_top.v \
  $(foreach c,$(CORNERS_LOWER),$(TOP_BUILD)/final/mtc_top_$(c).spef) \
  $(TOP_BUILD)/final/mtc_top_func.sdc $(TOP_BUILD)/final/mtc_top_shift.sdc

# The parasitics, netlists and constraints come with each level's final stage, which has no
# rule of its own for them; the manifest checks that they are no older than the database.
HANDOFF_BUILT := $(CH_LIBS) $(CH_LEF) $(CH_GDS) $(CH_VIEWS)/mtc_channel.v \
  $(TOP_BUILD)/final/mtc_top.gds $(foreach c,$(CORNERS_LOWER),$(TOP_HANDOFF_VIEWS)/mtc_top_$(c).lib)

# the sign-off run that judged each level, in FOLDER/LEVEL/report.json
HANDOFF_SIGNOFF ?= $(BUILD)/signoff

# Every view that can be built is, and a view that fails stays as a miss in the manifest, which
# names the cause; the target then fails.
.PHONY: handoff handoff-views
handoff-views: $(HANDOFF_BUILT)

handoff:
	@mkdir -p $(HANDOFF)
	-@$(MAKE) --no-print-directory -k handoff-views 2>&1 | tee $(HANDOFF)/make.log
	python3 flow/handoff/manifest.py --out $(HANDOFF) --make-log $(HANDOFF)/make.log \
	  --signoff $(HANDOFF_SIGNOFF) --level mtc_channel $(HANDOFF_CHANNEL) --level mtc_top $(HANDOFF_TOP)
