# Synthesis and the partition flow to a routed layout and its views: every tool command line of
# these steps.
# A step runs again only when the content of its inputs changes. Each step's inputs are hashed
# into a stamp file whose date moves only when the hash does, so make's date rule follows
# content.

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD ?= build

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1)

# $(call stamp,extra words): hash the prerequisites and the words into $@
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOOL_VERSIONS) $(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,step,command): run with wall time and peak memory, keep the log, show its end on failure
define run
	@mkdir -p $(@D)/logs
	@echo "== $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -a -o $(@D)/logs/times.txt $(2) > $(@D)/logs/$(1).log 2>&1 \
	  || { tail -40 $(@D)/logs/$(1).log; echo "$(1) failed, log in $(@D)/logs/$(1).log"; exit 1; }
endef

.PHONY: FORCE
FORCE:

# partition
CH_BUILD := $(BUILD)/mtc_channel
# the partition's own files, in the order that its design description gives
CH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mtc_channel.json"))["files"]))')
CH_PARAMS ?=
CH_SDC := constraints/mtc_channel_func.sdc
CH_SDC_SHIFT := constraints/mtc_channel_shift.sdc

# what the top reads
CH_VIEWS := $(CH_BUILD)/views
CH_LEF := $(CH_VIEWS)/mtc_channel.lef
CH_LIB_SS := $(CH_VIEWS)/mtc_channel_ss.lib
CH_LIB_TT := $(CH_VIEWS)/mtc_channel_tt.lib
CH_LIB_FF := $(CH_VIEWS)/mtc_channel_ff.lib
CH_LIBS := $(CH_LIB_SS) $(CH_LIB_TT) $(CH_LIB_FF)
CH_GDS := $(CH_VIEWS)/mtc_channel.gds

# synthesis
$(CH_BUILD)/synth/inputs.sha256: $(CH_RTL) $(CH_SDC) tools/synth.tcl FORCE
	$(call stamp,$(CH_PARAMS))

$(CH_BUILD)/synth/mtc_channel.v: $(CH_BUILD)/synth/inputs.sha256
	@printf '%s\n' $(CH_RTL) > $(@D)/files.f
	$(call run,synth,$(GATESYN) tools/synth.tcl -top mtc_channel -out $(@D) -files $(@D)/files.f \
	  -sdc $(CH_SDC) -threads $(THREADS) $(foreach p,$(CH_PARAMS),-param $(p)))

# floorplan, pins, taps, grid and scan flops
CH_FLOORPLAN_TCL := flow/mtc_channel/floorplan.tcl flow/common/kit.tcl flow/common/scan_swap.tcl

$(CH_BUILD)/floorplan/inputs.sha256: $(CH_BUILD)/synth/mtc_channel.v $(CH_SDC) $(CH_FLOORPLAN_TCL) FORCE
	$(call stamp)

$(CH_BUILD)/floorplan/floorplan.odb: $(CH_BUILD)/floorplan/inputs.sha256
	$(call run,floorplan,env NETLIST=$(CH_BUILD)/synth/mtc_channel.v SDC=$(CH_SDC) OUT=$(@D) \
	  NUM_THREADS=$(THREADS) $(LAYPNR) -exit flow/mtc_channel/floorplan.tcl)

# placement and scan chains
CH_PLACE_TCL := flow/mtc_channel/place.tcl flow/common/kit.tcl flow/common/scan_stitch.tcl \
  flow/common/cell_report.tcl

$(CH_BUILD)/place/inputs.sha256: $(CH_BUILD)/floorplan/floorplan.odb $(CH_SDC) $(CH_PLACE_TCL) FORCE
	$(call stamp)

$(CH_BUILD)/place/placed.odb: $(CH_BUILD)/place/inputs.sha256
	$(call run,place,env SDC=$(CH_SDC) IN=$(CH_BUILD)/floorplan OUT=$(@D) NUM_THREADS=$(THREADS) \
	  $(LAYPNR) -exit flow/mtc_channel/place.tcl)

$(CH_BUILD)/place/placed.png: $(CH_BUILD)/place/placed.odb flow/common/picture.tcl
	$(call run,picture,env QT_QPA_PLATFORM=offscreen DEF=$(CH_BUILD)/place/placed.def PNG=$@ \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/common/picture.tcl)

# clock trees, scan order by leaf, setup and hold repair in both modes
CH_READ_TCL := flow/mtc_channel/read.tcl flow/common/kit.tcl
CH_CTS_TCL := flow/mtc_channel/cts.tcl flow/common/scan_reorder.tcl flow/common/cell_report.tcl \
  $(CH_READ_TCL)

$(CH_BUILD)/cts/inputs.sha256: $(CH_BUILD)/place/placed.odb $(CH_SDC) $(CH_SDC_SHIFT) $(CH_CTS_TCL) FORCE
	$(call stamp)

$(CH_BUILD)/cts/cts.odb: $(CH_BUILD)/cts/inputs.sha256
	$(call run,cts,env SDC=$(CH_SDC) SDC_SHIFT=$(CH_SDC_SHIFT) IN=$(CH_BUILD)/place OUT=$(@D) \
	  NUM_THREADS=$(THREADS) $(LAYPNR) -exit flow/mtc_channel/cts.tcl)

# global and detailed routing, fillers; the router takes more threads
ROUTE_THREADS ?= 8

$(CH_BUILD)/route/inputs.sha256: $(CH_BUILD)/cts/cts.odb $(CH_SDC) $(CH_SDC_SHIFT) \
  flow/mtc_channel/route.tcl $(CH_READ_TCL) FORCE
	$(call stamp)

$(CH_BUILD)/route/route.odb: $(CH_BUILD)/route/inputs.sha256
	$(call run,route,env SDC=$(CH_SDC) SDC_SHIFT=$(CH_SDC_SHIFT) IN=$(CH_BUILD)/cts OUT=$(@D) \
	  NUM_THREADS=$(ROUTE_THREADS) $(LAYPNR) -exit flow/mtc_channel/route.tcl)

# extraction and timing of every scene; netlist, parasitics and constraints for the top
$(CH_BUILD)/final/inputs.sha256: $(CH_BUILD)/route/route.odb $(CH_SDC) $(CH_SDC_SHIFT) \
  flow/mtc_channel/finish.tcl flow/common/cell_report.tcl $(CH_READ_TCL) FORCE
	$(call stamp)

$(CH_BUILD)/final/mtc_channel.def: $(CH_BUILD)/final/inputs.sha256
	@mkdir -p $(CH_VIEWS)
	$(call run,finish,env SDC=$(CH_SDC) SDC_SHIFT=$(CH_SDC_SHIFT) IN=$(CH_BUILD)/route OUT=$(@D) \
	  VIEWS=$(CH_VIEWS) NUM_THREADS=$(THREADS) $(LAYPNR) -exit flow/mtc_channel/finish.tcl)

$(CH_VIEWS)/mtc_channel.v: $(CH_BUILD)/final/mtc_channel.def
	@test -f $@ || { echo "$@ missing: remove $< and run again"; exit 1; }

# the layout with the kit's cells, in KLayout
$(CH_GDS): $(CH_BUILD)/final/mtc_channel.def flow/common/stream_gds.py
	$(call run,gds,$(KLAYOUT) -zz -rd layout_def=$< -rd top=mtc_channel -rd gds=$@ \
	  -r flow/common/stream_gds.py)

# Abstract and timing views from the routed database and its parasitics, a session for each
# corner, from the constraints less set_driving_cell, which would count the driver into every
# arc.
$(CH_VIEWS)/inputs.sha256: $(CH_BUILD)/route/route.odb $(CH_BUILD)/final/mtc_channel.def $(CH_SDC) \
  flow/mtc_channel/views.tcl flow/common/kit.tcl FORCE
	$(call stamp)

# The model writer puts the derates into the input checks only, which the top doesn't derate
# again, and the top derates the delay arcs once on the instance, so the derates stay. The top
# applies its own clock uncertainty.
$(CH_VIEWS)/views.sdc: $(CH_SDC) FORCE
	@mkdir -p $(@D)
	@grep -v -E '^[[:space:]]*(set_driving_cell|set_clock_uncertainty)[[:space:]]' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CH_VIEWS)/mtc_channel_%.lib: $(CH_VIEWS)/inputs.sha256 $(CH_VIEWS)/views.sdc
	$(call run,views_$*,env CORNER=$(shell echo $* | tr a-z A-Z) SDC=$(CH_VIEWS)/views.sdc \
	  IN=$(CH_BUILD)/route SPEF=$(CH_VIEWS)/mtc_channel_$*.spef OUT=$(@D) NUM_THREADS=$(THREADS) \
	  $(LAYPNR) -exit flow/mtc_channel/views.tcl)

# the slow corner's session writes the abstract too
$(CH_LEF): $(CH_LIB_SS)
	@test -f $@ || { echo "$@ missing: remove $(CH_LIB_SS) and run again"; exit 1; }

$(CH_BUILD)/final/mtc_channel.png: $(CH_BUILD)/final/mtc_channel.def flow/common/picture.tcl
	$(call run,picture_final,env QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) flow/common/picture.tcl)

# hold-buffer and SLVT shares of the routed level
$(CH_BUILD)/final/shares.txt: $(CH_BUILD)/final/mtc_channel.def scripts/check_shares.py
	python3 scripts/check_shares.py --def $< > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

# the whole sign-off of the partition, some 30 minutes
SIGNOFF ?= signoff
CH_SIGNOFF_OUT ?= $(BUILD)/signoff/mtc_channel

.PHONY: signoff-channel
signoff-channel: channel
	$(SIGNOFF) run signoff/mtc_channel.toml -D build=$(BUILD) --out $(CH_SIGNOFF_OUT)

.PHONY: synth-channel floorplan-channel place-channel cts-channel route-channel finish-channel \
  gds-channel views-channel picture-channel shares-channel channel
synth-channel: $(CH_BUILD)/synth/mtc_channel.v
floorplan-channel: $(CH_BUILD)/floorplan/floorplan.odb
place-channel: $(CH_BUILD)/place/placed.odb
cts-channel: $(CH_BUILD)/cts/cts.odb
route-channel: $(CH_BUILD)/route/route.odb
finish-channel: $(CH_BUILD)/final/mtc_channel.def
gds-channel: $(CH_GDS)
views-channel: $(CH_LIBS) $(CH_LEF)
picture-channel: $(CH_BUILD)/place/placed.png $(CH_BUILD)/final/mtc_channel.png
shares-channel: $(CH_BUILD)/final/shares.txt
channel: views-channel gds-channel picture-channel shares-channel
