# Equivalence of each routed level and its RTL in eqcheck: make eqcheck-channel eqcheck-top

EQCHECK ?= eqcheck
EQ_TIMEOUT ?= 1200
EQ_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_SEQ_LIBS = $(foreach vt,RVT LVT SLVT,$(firstword $(sort $(wildcard $(EQ_KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))))
EQ_COMB_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,\
  $(firstword $(sort $(wildcard $(EQ_KIT_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))

comma := ,

# The kit writes the scan flop's state as its complement, !((D & !SE) | (SI & SE)), where the
# plain flop has next_state "!D". eqcheck then pairs each SDFH/SDFL with its RTL register under
# the wrong polarity and never finds a relation. The copy below states the same cell with the
# true value as the state and QN as its complement. Pins and function do not change; the rule
# fails unless all eight scan flops of each library are rewritten.
define eq_seq_libs
	@for lib in $(EQ_SEQ_LIBS); do \
	  awk '/^  cell \(/ { scan = ($$2 ~ /^\(SDF[HL]x[0-9]_/) } \
	    scan && /^    ff \(IQN,IQNN\) \{$$/ { sub(/IQN,IQNN/, "IQ,IQN"); state++ } \
	    scan && /next_state : "\(!D \* !SE\) \+ \(!D \* !SI\) \+ \(SE \* !SI\)";/ { \
	      sub(/".*"/, "\"(D * !SE) + (SI * SE)\""); next_state++ } \
	    { print } \
	    END { if (state != 8 || next_state != 8) { \
	      print FILENAME ": scan flops not as expected (" state ", " next_state ")" > "/dev/stderr"; exit 1 } }' \
	    $$lib > $(1)/in/$$(basename $$lib) || exit 1; \
	done
endef

# the job's libraries, as a list for the job file
eq_lib_list = $(subst ' ','$(comma) ',$(foreach lib,$(addprefix in/,$(notdir $(EQ_SEQ_LIBS))) $(EQ_COMB_LIBS),'$(lib)'))

# $(call eq_run,level,folder): run the job in the real folder, since eqcheck refuses a path
# through a link. Only exit 0 passes, because a real fault can also end in 2 (no answer).
define eq_run
	@cd $$(realpath $(2)) && timeout $(EQ_TIMEOUT) $(EQCHECK) --config in/job.yaml > run.log 2>&1; \
	  status=$$?; grep -E 'Verdict|diagnosis' run.log | cut -c1-400 | tail -12; \
	  python3 -c 'import json; r = json.load(open("report.json")); print("wall", round(r["resources"]["wall_s"]), "s")' \
	    2>/dev/null; \
	  if [ $$status -ne 0 ]; then echo "eqcheck-$(1): FAIL (exit $$status), log in $(2)"; exit 1; fi; \
	  echo "eqcheck-$(1): PASS"
endef

# partition: scan_out is taken off both sides, since the chains end on it after placement
EQ_CH_DIR := $(CH_BUILD)/eqcheck
EQ_CH_NETLIST := $(CH_VIEWS)/mtc_channel.v

.PHONY: eqcheck-channel
eqcheck-channel: $(EQ_CH_NETLIST) tools/eqcheck_channel.yaml
	@rm -rf $(EQ_CH_DIR) && mkdir -p $(EQ_CH_DIR)/in
	$(GATESYN) ref --top mtc_channel -o $(EQ_CH_DIR)/in/ref.v --remove-port scan_out \
	  --findings $(EQ_CH_DIR)/in/findings.txt $(CH_RTL)
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
	  $(EQ_CH_NETLIST) > $(EQ_CH_DIR)/in/net.v
	@grep -q '^ wire \[15:0\] scan_out;' $(EQ_CH_DIR)/in/net.v && ! grep -q '^    scan_out,$$' $(EQ_CH_DIR)/in/net.v \
	  || { echo "eqcheck-channel: scan_out not found in $(EQ_CH_NETLIST)"; exit 1; }
	$(call eq_seq_libs,$(EQ_CH_DIR))
	@sed -e "s|@LIBS@|$(eq_lib_list)|" tools/eqcheck_channel.yaml > $(EQ_CH_DIR)/in/job.yaml
	$(call eq_run,channel,$(EQ_CH_DIR))

# Top: the partitions and SRAMs are boxes, compared at their pins. The chains run from P1's
# scan_out through the top's flops into P2's scan_in, where the RTL joins P1 to P2 directly.
# The copy joins them again, which leaves the chain's last lockup latch unread: with scan_en
# at 0, P2 never reads scan_in (its own run proves that). Fill and tap cells, which have no
# pins, are dropped. scan_out stays compared: it comes from P3 on both sides.
# (tools/flow_top.mk is read after this file, so TOP_BUILD is not yet set here)
EQ_TOP_DIR := $(BUILD)/mtc_top/eqcheck
EQ_TOP_NETLIST := $(BUILD)/mtc_top/final/mtc_top.v

$(EQ_TOP_NETLIST): $(BUILD)/mtc_top/final/mtc_top.odb
	@test -f $@ || { echo "$@ missing: remove $< and run again"; exit 1; }

.PHONY: eqcheck-top
eqcheck-top: $(EQ_TOP_NETLIST) tools/eqcheck_top.yaml
	@rm -rf $(EQ_TOP_DIR) && mkdir -p $(EQ_TOP_DIR)/in
	$(GATESYN) ref --top mtc_top -o $(EQ_TOP_DIR)/in/ref.v --blackbox mtc_channel \
	  --blackbox fakeram_256x128 --findings $(EQ_TOP_DIR)/in/findings.txt \
	  $(TOP_RTL) $(TOP_PLATFORM)/verilog/fakeram_256x128.v
	@awk 'FNR == 1 { pass++ } \
	  $$1 == "mtc_channel" { inst = $$2 } \
	  pass == 1 { if (inst == "u_ch1" && /^    \.scan_out\(/) grab = 1; \
	    if (grab) { exit_nets = exit_nets $$0 "\n"; if (/\)[,)]/) grab = 0 } \
	    if (/\);$$/) inst = ""; next } \
	  /^ (FILLER|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$$/ { next } \
	  inst == "u_ch2" && /^    \.scan_in\(/ { skip = 1 } \
	  skip { if (/\)[,)]/) { skip = 0; joined++; sub(/^    \.scan_out\(/, "    .scan_in(", exit_nets); \
	    printf "%s", exit_nets } next } \
	  /\);$$/ { inst = "" } \
	  { print } \
	  END { if (joined != 1 || exit_nets == "") { print "u_ch1 scan_out or u_ch2 scan_in not found" > "/dev/stderr"; exit 1 } }' \
	  $(EQ_TOP_NETLIST) $(EQ_TOP_NETLIST) > $(EQ_TOP_DIR)/in/net.v
	@! grep -qE '^ (FILLER|TAPCELL)' $(EQ_TOP_DIR)/in/net.v \
	  || { echo "eqcheck-top: fill or tap cells with pins in $(EQ_TOP_NETLIST)"; exit 1; }
	$(call eq_seq_libs,$(EQ_TOP_DIR))
	@sed -e "s|@LIBS@|$(eq_lib_list)|" tools/eqcheck_top.yaml > $(EQ_TOP_DIR)/in/job.yaml
	$(call eq_run,top,$(EQ_TOP_DIR))

# the step's names outside tools/
.PHONY: equivalence-channel equivalence-top
equivalence-channel: eqcheck-channel
equivalence-top: eqcheck-top
