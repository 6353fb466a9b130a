# Equivalence of the routed partition and its RTL in eqcheck: make eqcheck-channel
#
# The reference is the RTL as gatesyn ref writes it, without the scan outputs; the netlist is
# the routed one, with scan_out made an inner wire. With two clocks control_rule is off, so
# glitches and crossings are left to the crossing checks. Only exit 0 passes.

EQCHECK ?= eqcheck
EQ_DIR := $(CH_BUILD)/eqcheck
EQ_NETLIST := $(CH_VIEWS)/mtc_channel.v
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(firstword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))

comma := ,

.PHONY: eqcheck-channel
eqcheck-channel: $(EQ_NETLIST) $(CH_BUILD)/synth/mtc_channel.v tools/eqcheck_channel.yaml
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top mtc_channel -o $(EQ_DIR)/in/ref.v --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("designs/mtc_channel.json"))["files"]))')
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
	  $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	@grep -q 'wire \[15:0\] scan_out;' $(EQ_DIR)/in/net.v || { echo "eqcheck: scan_out not found in $(EQ_NETLIST)"; exit 1; }
	sed -e "s|@LIBS@|$(subst ' ','$(comma) ',$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
	  -e "s|@HINTS@|$$(realpath $(CH_BUILD)/synth/stages)|" tools/eqcheck_channel.yaml > $(EQ_DIR)/in/job.yaml
	cd $$(realpath $(EQ_DIR)) && timeout 1800 $(EQCHECK) --config in/job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck-channel: FAIL (exit $$status), log in $(EQ_DIR)"; exit 1; fi; \
	  echo "eqcheck-channel: PASS"
