# The top level up to placement: every tool command line of its steps. It takes THREADS,
# BUILD, the tool names and the stamp and run macros from tools/flow.mk, which the Makefile
# includes first, and the partition's views from the partition flow (CH_VIEWS).

ALL_TARGETS += top

TOP_BUILD := $(BUILD)/mtc_top
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mtc_top.json"))["files"]))')
TOP_SDC := constraints/mtc_top_func.sdc
TOP_FLOW := flow/mtc_top
TOP_CHANNEL_VIEWS ?= $(CH_VIEWS)
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_VIEWS := $(TOP_CHANNEL_VIEWS)/mtc_channel.lef $(TOP_CHANNEL_VIEWS)/mtc_channel_ss.lib
TOP_READ_TCL := $(TOP_FLOW)/read.tcl flow/common/kit.tcl

# synthesis, with the partitions and SRAMs as black boxes
TOP_SYNTH_ARGS := -top mtc_top -out $(TOP_BUILD)/synth -files $(TOP_BUILD)/synth/files.f \
  -sdc $(TOP_SDC) -threads $(THREADS) -macro_lib $(TOP_PLATFORM)/lib/NLDM/fakeram_256x128.lib \
  -macro_lib $(TOP_CHANNEL_VIEWS)/mtc_channel_ss.lib -blackbox mtc_channel -blackbox fakeram_256x128

$(TOP_BUILD)/synth/inputs.sha256: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl \
  $(TOP_CHANNEL_VIEWS)/mtc_channel_ss.lib FORCE
	$(call stamp,$(TOP_SYNTH_ARGS))

$(TOP_BUILD)/synth/mtc_top.v: $(TOP_BUILD)/synth/inputs.sha256
	@printf '%s\n' $(TOP_RTL) $(TOP_PLATFORM)/verilog/fakeram_256x128.v > $(@D)/files.f
	$(call run,synth,$(GATESYN) tools/synth.tcl $(TOP_SYNTH_ARGS))

# die, macros, pins, rows and taps, power grid and scan flops
TOP_FLOORPLAN_TCL := $(addprefix $(TOP_FLOW)/,floorplan.tcl settings.tcl macros.tcl pins.tcl pdn.tcl) \
  $(TOP_READ_TCL) flow/common/scan_swap.tcl

$(TOP_BUILD)/floorplan/inputs.sha256: $(TOP_BUILD)/synth/mtc_top.v $(TOP_SDC) $(TOP_VIEWS) \
  $(TOP_FLOORPLAN_TCL) FORCE
	$(call stamp)

$(TOP_BUILD)/floorplan/floorplan.odb: $(TOP_BUILD)/floorplan/inputs.sha256
	$(call run,floorplan,env NETLIST=$(TOP_BUILD)/synth/mtc_top.v SDC=$(TOP_SDC) \
	  CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) OUT=$(@D) NUM_THREADS=$(THREADS) \
	  $(LAYPNR) -exit $(TOP_FLOW)/floorplan.tcl)

# port buffers, regions, placement, scan chains and repair. The merge's region takes the
# queues' head registers; TOP_HEAD_GROUP=optional lets it go without them.
TOP_HEAD_GROUP ?= required
TOP_PLACE_TCL := $(addprefix $(TOP_FLOW)/,place.tcl settings.tcl stages.tcl rows.tcl regions.tcl \
  scan_stitch.tcl) $(TOP_READ_TCL)

$(TOP_BUILD)/place/inputs.sha256: $(TOP_BUILD)/floorplan/floorplan.odb $(TOP_SDC) $(TOP_VIEWS) \
  $(TOP_PLACE_TCL) FORCE
	$(call stamp,$(TOP_HEAD_GROUP))

$(TOP_BUILD)/place/mtc_top.odb: $(TOP_BUILD)/place/inputs.sha256
	$(call run,place,env SDC=$(TOP_SDC) CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) HEAD_GROUP=$(TOP_HEAD_GROUP) \
	  IN=$(TOP_BUILD)/floorplan OUT=$(@D) NUM_THREADS=$(THREADS) $(LAYPNR) -exit $(TOP_FLOW)/place.tcl)

# timing at the slow corner, against the partition's slow view
$(TOP_BUILD)/timing/inputs.sha256: $(TOP_BUILD)/place/mtc_top.odb $(TOP_SDC) $(TOP_VIEWS) \
  $(TOP_FLOW)/timing.tcl $(TOP_FLOW)/stages.tcl $(TOP_READ_TCL) FORCE
	$(call stamp)

$(TOP_BUILD)/timing/timing_ss.rpt: $(TOP_BUILD)/timing/inputs.sha256
	$(call run,timing,env SDC=$(TOP_SDC) CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) \
	  IN=$(TOP_BUILD)/place OUT=$(@D) NUM_THREADS=$(THREADS) $(LAYPNR) -exit $(TOP_FLOW)/timing.tcl)
	@grep -E '^(wns|tns|worst slack)' $(@D)/logs/timing.log

# clock trees and repair, at every corner in both modes
TOP_SDC_SHIFT := constraints/mtc_top_shift.sdc
TOP_SCENES := SDC=$(TOP_SDC) SDC_SHIFT=$(TOP_SDC_SHIFT) CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS)
TOP_ALL_VIEWS := $(TOP_VIEWS) $(TOP_CHANNEL_VIEWS)/mtc_channel_tt.lib $(TOP_CHANNEL_VIEWS)/mtc_channel_ff.lib
TOP_CTS_TCL := $(addprefix $(TOP_FLOW)/,cts.tcl settings.tcl stages.tcl straight.tcl reports.tcl) \
  flow/common/scan_reorder.tcl $(TOP_READ_TCL)

$(TOP_BUILD)/cts/inputs.sha256: $(TOP_BUILD)/place/mtc_top.odb $(TOP_SDC) $(TOP_SDC_SHIFT) \
  $(TOP_ALL_VIEWS) $(TOP_CTS_TCL) FORCE
	$(call stamp)

$(TOP_BUILD)/cts/mtc_top.odb: $(TOP_BUILD)/cts/inputs.sha256
	$(call run,cts,env $(TOP_SCENES) IN=$(TOP_BUILD)/place OUT=$(@D) NUM_THREADS=$(THREADS) \
	  $(LAYPNR) -exit $(TOP_FLOW)/cts.tcl)

# global and detailed routing, on a pinned thread count (r17's layout was routed with 7) so
# that a rebuild repeats it
TOP_ROUTE_THREADS ?= 7
TOP_ROUTE_TCL := $(addprefix $(TOP_FLOW)/,route.tcl settings.tcl stages.tcl reports.tcl) $(TOP_READ_TCL)

$(TOP_BUILD)/route/inputs.sha256: $(TOP_BUILD)/cts/mtc_top.odb $(TOP_SDC) $(TOP_SDC_SHIFT) \
  $(TOP_ALL_VIEWS) $(TOP_ROUTE_TCL) FORCE
	$(call stamp)

$(TOP_BUILD)/route/mtc_top.odb: $(TOP_BUILD)/route/inputs.sha256
	$(call run,route,env $(TOP_SCENES) IN=$(TOP_BUILD)/cts OUT=$(@D) NUM_THREADS=$(TOP_ROUTE_THREADS) \
	  $(LAYPNR) -exit $(TOP_FLOW)/route.tcl)

# ECO on the routed database: repair rounds on the routed wires by laypnr's repair_routed_timing
# (tools/hooks/mtc_top_eco.tcl), each round routed and extracted again, with laypnr's noise cures
# off (tools/hooks/mtc_top_settings.tcl). The route stage keeps laypnr's defaults: see
# flow/mtc_top/route.tcl.
TOP_ECO_HOOK := tools/hooks/mtc_top_eco.tcl
TOP_PNR_SETTINGS := tools/hooks/mtc_top_settings.tcl
TOP_ECO_TCL := $(addprefix $(TOP_FLOW)/,eco.tcl clock_trims.tcl mends_r29.tcl settings.tcl stages.tcl reports.tcl) $(TOP_READ_TCL) \
  $(TOP_ECO_HOOK) $(TOP_PNR_SETTINGS)

$(TOP_BUILD)/eco/inputs.sha256: $(TOP_BUILD)/route/mtc_top.odb $(TOP_SDC) $(TOP_SDC_SHIFT) \
  $(TOP_ALL_VIEWS) $(TOP_ECO_TCL) FORCE
	$(call stamp)

$(TOP_BUILD)/eco/mtc_top.odb: $(TOP_BUILD)/eco/inputs.sha256
	$(call run,eco,env $(TOP_SCENES) IN=$(TOP_BUILD)/route OUT=$(@D) NUM_THREADS=$(TOP_ROUTE_THREADS) \
	  ECO_REPAIR_TCL=$(TOP_ECO_HOOK) PNR_SETTINGS_TCL=$(TOP_PNR_SETTINGS) LISTED_MENDS=$(TOP_FLOW)/mends_r29.tcl \
	  $(LAYPNR) -exit $(TOP_FLOW)/eco.tcl)

# fill, final timing and the hand-off views. The slack of each mode and corner then comes from a
# session of its own with that corner's libraries alone, as sign-off reads it (final/slack.rpt);
# the finish stage's own table of all scenes in one session is kept as slack_scenes.rpt.
TOP_FINISH_TCL := $(addprefix $(TOP_FLOW)/,finish.tcl scene_timing.tcl settings.tcl stages.tcl reports.tcl) \
  $(TOP_READ_TCL)
TOP_SCENE_THREADS := 2

$(TOP_BUILD)/final/inputs.sha256: $(TOP_BUILD)/eco/mtc_top.odb $(TOP_SDC) $(TOP_SDC_SHIFT) \
  $(TOP_ALL_VIEWS) $(TOP_FINISH_TCL) FORCE
	$(call stamp)

$(TOP_BUILD)/final/mtc_top.odb: $(TOP_BUILD)/final/inputs.sha256
	$(call run,finish,env $(TOP_SCENES) IN=$(TOP_BUILD)/eco OUT=$(@D) NUM_THREADS=$(THREADS) \
	  $(LAYPNR) -exit $(TOP_FLOW)/finish.tcl)
	@mv $(@D)/slack.rpt $(@D)/slack_scenes.rpt
	@rm -rf $(@D)/scenes; mkdir -p $(@D)/scenes
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    sdc=$$([ $$mode = func ] && echo $(TOP_SDC) || echo $(TOP_SDC_SHIFT)); \
	    MODE=$$mode CORNER=$$corner SDC=$$sdc CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) IN=$(@D) \
	      OUT=$(@D)/scenes/$${mode}_$$corner.txt NUM_THREADS=$(TOP_SCENE_THREADS) \
	      $(LAYPNR) -exit $(TOP_FLOW)/scene_timing.tcl > $(@D)/logs/scene_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	@{ printf '%-10s %10s %12s %10s %12s\n' scene setup setup_tns hold hold_tns; \
	  for scene in func_SS func_TT func_FF shift_SS shift_TT shift_FF; do \
	    cat $(@D)/scenes/$$scene.txt || { echo "no timing of $$scene, log in $(@D)/logs/scene_$$scene.log" >&2; exit 1; }; \
	  done; } > $(@D)/slack.rpt
	@cat $(@D)/slack.rpt

# GDS with the kit's cells and the partition's layout, by KLayout. The kit has no layout of
# the SRAM, which stays an empty cell.
TOP_GDS_CELLS := $(sort $(wildcard $(TOP_PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)) \
  $(TOP_CHANNEL_VIEWS)/mtc_channel.gds
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_PLATFORM)/lef/fakeram_256x128.lef $(TOP_CHANNEL_VIEWS)/mtc_channel.lef

$(TOP_BUILD)/final/mtc_top.gds: $(TOP_BUILD)/final/mtc_top.odb $(TOP_FLOW)/gds.py $(TOP_GDS_CELLS)
	$(call run,gds,klayout -b -zz -r $(TOP_FLOW)/gds.py -rd def_file=$(TOP_BUILD)/final/mtc_top.def \
	  -rd lyt=$(TOP_PLATFORM)/KLayout/asap7.lyt -rd "lefs=$(TOP_LEFS)" -rd "cells=$(TOP_GDS_CELLS)" \
	  -rd empty=fakeram_256x128 -rd out=$@)

$(TOP_BUILD)/place/mtc_top.png: $(TOP_BUILD)/place/mtc_top.odb $(TOP_FLOW)/picture.tcl
	@rm -f $@
	$(call run,picture,env QT_QPA_PLATFORM=offscreen DEF=$(TOP_BUILD)/place/mtc_top.def PNG=$@ \
	  CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  $(TOP_FLOW)/picture.tcl)
	@test -s $@ || { echo "no picture in $@"; exit 1; }

$(TOP_BUILD)/final/mtc_top.png: $(TOP_BUILD)/final/mtc_top.odb $(TOP_FLOW)/picture.tcl
	@rm -f $@
	$(call run,picture_final,env QT_QPA_PLATFORM=offscreen DEF=$(TOP_BUILD)/final/mtc_top.def PNG=$@ \
	  CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  $(TOP_FLOW)/picture.tcl)
	@test -s $@ || { echo "no picture in $@"; exit 1; }

# floorplan and scan targets of both levels
TOP_CHECK := python3 scripts/check_floorplan.py

.PHONY: synth-top floorplan-top place-top timing-top picture-top picture-final-top check-top check-channel top
synth-top: $(TOP_BUILD)/synth/mtc_top.v
floorplan-top: $(TOP_BUILD)/floorplan/floorplan.odb
place-top: $(TOP_BUILD)/place/mtc_top.odb
timing-top: $(TOP_BUILD)/timing/timing_ss.rpt
picture-top: $(TOP_BUILD)/place/mtc_top.png
picture-final-top: $(TOP_BUILD)/final/mtc_top.png

check-top: $(TOP_BUILD)/place/mtc_top.odb
	$(TOP_CHECK) --level top --def $(TOP_BUILD)/place/mtc_top.def \
	  --lef $(TOP_CHANNEL_VIEWS)/mtc_channel.lef --settings $(TOP_FLOW)/settings.tcl --chains 16

check-channel: $(CH_BUILD)/place/placed.odb
	$(TOP_CHECK) --level channel --def $(CH_BUILD)/floorplan/floorplan.def --flow-dir flow/mtc_channel
	$(TOP_CHECK) --level channel --def $(CH_BUILD)/place/placed.def --flow-dir flow/mtc_channel \
	  --chains 16 --skip-utilization

.PHONY: cts-top route-top eco-top final-top layout-top
cts-top: $(TOP_BUILD)/cts/mtc_top.odb
route-top: $(TOP_BUILD)/route/mtc_top.odb
eco-top: $(TOP_BUILD)/eco/mtc_top.odb
final-top: $(TOP_BUILD)/final/mtc_top.odb
layout-top: $(TOP_BUILD)/final/mtc_top.gds

# The partition is checked here only when the top takes its views from this build.
top: timing-top picture-top check-top $(if $(filter $(CH_VIEWS),$(TOP_CHANNEL_VIEWS)),check-channel)
