# The top level up to placement: every tool command line of its steps. It takes THREADS,
# BUILD, the tool names and the stamp and run macros from tools/flow.mk, which the Makefile
# includes first, and the partition's views from the partition flow (CH_VIEWS).

ALL_TARGETS += top

TOP_BUILD := $(BUILD)/mtc_top
TOP_RTL ?= rtl/mtc_pkg.sv $(filter-out rtl/mtc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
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

# placement, scan chains and repair
TOP_PLACE_TCL := $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_READ_TCL)

$(TOP_BUILD)/place/inputs.sha256: $(TOP_BUILD)/floorplan/floorplan.odb $(TOP_SDC) $(TOP_VIEWS) \
  $(TOP_PLACE_TCL) FORCE
	$(call stamp)

$(TOP_BUILD)/place/mtc_top.odb: $(TOP_BUILD)/place/inputs.sha256
	$(call run,place,env SDC=$(TOP_SDC) CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) \
	  IN=$(TOP_BUILD)/floorplan OUT=$(@D) NUM_THREADS=$(THREADS) $(LAYPNR) -exit $(TOP_FLOW)/place.tcl)

# timing at the slow corner, against the partition's slow view
$(TOP_BUILD)/timing/inputs.sha256: $(TOP_BUILD)/place/mtc_top.odb $(TOP_SDC) $(TOP_VIEWS) \
  $(TOP_FLOW)/timing.tcl $(TOP_READ_TCL) FORCE
	$(call stamp)

$(TOP_BUILD)/timing/timing_ss.rpt: $(TOP_BUILD)/timing/inputs.sha256
	$(call run,timing,env SDC=$(TOP_SDC) CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) \
	  IN=$(TOP_BUILD)/place OUT=$(@D) NUM_THREADS=$(THREADS) $(LAYPNR) -exit $(TOP_FLOW)/timing.tcl)
	@grep -E '^(wns|tns|worst slack)' $(@D)/logs/timing.log

$(TOP_BUILD)/place/mtc_top.png: $(TOP_BUILD)/place/mtc_top.odb $(TOP_FLOW)/picture.tcl
	@rm -f $@
	$(call run,picture,env QT_QPA_PLATFORM=offscreen DEF=$(TOP_BUILD)/place/mtc_top.def PNG=$@ \
	  CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  $(TOP_FLOW)/picture.tcl)
	@test -s $@ || { echo "no picture in $@"; exit 1; }

# floorplan and scan targets of both levels
TOP_CHECK := python3 scripts/check_floorplan.py

.PHONY: synth-top floorplan-top place-top timing-top picture-top check-top check-channel top
synth-top: $(TOP_BUILD)/synth/mtc_top.v
floorplan-top: $(TOP_BUILD)/floorplan/floorplan.odb
place-top: $(TOP_BUILD)/place/mtc_top.odb
timing-top: $(TOP_BUILD)/timing/timing_ss.rpt
picture-top: $(TOP_BUILD)/place/mtc_top.png

check-top: $(TOP_BUILD)/place/mtc_top.odb
	$(TOP_CHECK) --level top --def $(TOP_BUILD)/place/mtc_top.def \
	  --lef $(TOP_CHANNEL_VIEWS)/mtc_channel.lef --settings $(TOP_FLOW)/settings.tcl --chains 16

check-channel: $(CH_BUILD)/place/placed.odb
	$(TOP_CHECK) --level channel --def $(CH_BUILD)/floorplan/floorplan.def --flow-dir flow/mtc_channel
	$(TOP_CHECK) --level channel --def $(CH_BUILD)/place/placed.def --flow-dir flow/mtc_channel \
	  --chains 16 --skip-utilization

top: timing-top picture-top check-top check-channel
