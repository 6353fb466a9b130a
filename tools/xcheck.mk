# Four-state reset checks in Poppy: make -f tools/xcheck.mk xcheck [XCHECK_SEED=N]
# and the partition's scan shift on its netlist: make -f tools/xcheck.mk scan-channel

SHELL := /bin/bash
POPPY ?= poppy
XCHECK_DIR ?= build/xcheck
XCHECK_SEED ?= 1
XCHECK_TIMEOUT ?= 60
# another folder with the same rtl/ layout, such as a copy with one change
XCHECK_RTL_ROOT ?= .

# the RTL of a level, then its bench
XCHECK_FILES = python3 -c 'import json, os, sys; \
  print("\n".join(os.path.join(sys.argv[2], f) for f in json.load(open(sys.argv[1]))["files"]))'

.PHONY: xcheck xcheck-channel xcheck-top
xcheck: xcheck-channel xcheck-top

xcheck-channel: XCHECK_DESIGN = mtc_channel
xcheck-channel: XCHECK_BENCH = tb/mtc_channel_xcheck_tb.sv
xcheck-top: XCHECK_DESIGN = mtc_top
xcheck-top: XCHECK_BENCH = tb/models/fakeram_256x128.sv tb/mtc_top_xcheck_tb.sv

# A run passes only when Poppy exits 0 within the time-out, prints no XCHECK FAIL and ends on
# the bench's PASS line. A missing tool, a compile error and a crash all end as FAIL.
xcheck-channel xcheck-top:
	@set -o pipefail; \
	out=$(XCHECK_DIR)/$(XCHECK_DESIGN); mkdir -p $$out; log=$$out/xcheck.log; \
	{ $(XCHECK_FILES) designs/$(XCHECK_DESIGN).json $(XCHECK_RTL_ROOT) && printf '%s\n' $(XCHECK_BENCH); } > $$out/files.f \
	  || { echo "XCHECK FAIL $(XCHECK_DESIGN): no file list"; exit 1; }; \
	start=$$(date +%s); rc=0; \
	timeout $(XCHECK_TIMEOUT) $(POPPY) sim -f $$out/files.f --top $(XCHECK_DESIGN)_xcheck_tb \
	  --seed $(XCHECK_SEED) --threads 4 +seed=$(XCHECK_SEED) < /dev/null > $$log 2>&1 || rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
	if [ $$rc -eq 0 ] && [ "$$last" = "XCHECK PASS $(XCHECK_DESIGN)" ] && ! grep -q 'XCHECK FAIL' $$log; then \
	  echo "XCHECK PASS $(XCHECK_DESIGN) (seed $(XCHECK_SEED), $$seconds s)"; \
	else \
	  grep -E 'XCHECK FAIL|ns: ' $$log | head -n 12; \
	  echo "XCHECK FAIL $(XCHECK_DESIGN) (exit $$rc, $$seconds s, log $$log)"; exit 1; \
	fi

# scan shift
FLOW_HOME ?= /opt/orfs/flow
SCAN_NETLIST ?= build/mtc_channel/place/placed.v
SCAN_DIR ?= $(XCHECK_DIR)/mtc_channel_scan
SCAN_TIMEOUT ?= 600
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The kit models only the RVT cells, so the LVT and SLVT ones are RVT copies under their own
# names, written into the build folder.
.PHONY: scan-channel
scan-channel:
	@set -o pipefail; \
	out=$(SCAN_DIR); mkdir -p $$out/cells; log=$$out/scan.log; \
	test -f $(SCAN_NETLIST) || { echo "SCAN FAIL mtc_channel: no netlist $(SCAN_NETLIST)"; exit 1; }; \
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $$out/chains.txt > $$out/chains.log \
	  || { cat $$out/chains.log; echo "SCAN FAIL mtc_channel: chains not traced"; exit 1; }; \
	tail -n 1 $$out/chains.log; \
	models=$$(ls $(SCAN_CELLS)/asap7sc7p5t_*_RVT_*.v) && [ -n "$$models" ] \
	  || { echo "SCAN FAIL mtc_channel: no cell models in $(SCAN_CELLS)"; exit 1; }; \
	for vt in L SL; do \
	  for model in $$models; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$out/cells/$$vt.$$(basename $$model); \
	  done; \
	done; \
	{ printf '%s\n' $$models $$out/cells/*.v $(SCAN_CELLS)/empty.v $(SCAN_NETLIST) tb/mtc_channel_scan_tb.sv; \
	  cat $$out/chains.txt; } > $$out/files.f; \
	start=$$(date +%s); rc=0; \
	timeout $(SCAN_TIMEOUT) $(POPPY) sim -f $$out/files.f --top mtc_channel_scan_tb -nospecify \
	  --seed $(XCHECK_SEED) --threads 4 +seed=$(XCHECK_SEED) < /dev/null > $$log 2>&1 || rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
	if [ $$rc -eq 0 ] && [ "$$last" = "SCAN PASS mtc_channel" ] && ! grep -q 'SCAN FAIL' $$log; then \
	  echo "SCAN PASS mtc_channel ($$seconds s)"; \
	else \
	  grep -E 'SCAN FAIL|came out|rror' $$log | head -n 12; \
	  echo "SCAN FAIL mtc_channel (exit $$rc, $$seconds s, log $$log)"; exit 1; \
	fi
