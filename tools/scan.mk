# Scan shift of the top's netlist with its partitions in Poppy: make -f tools/scan.mk scan-top

SHELL := /bin/bash
POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow
TOP_SCAN_NETLIST ?= build/mtc_top/final/mtc_top.v
TOP_SCAN_BLOCK ?= build/mtc_channel/views/mtc_channel.v
TOP_SCAN_LEF ?= build/mtc_channel/views/mtc_channel.lef
TOP_SCAN_DIR ?= build/scan/mtc_top
TOP_SCAN_TIMEOUT ?= 600
TOP_SCAN_SEED ?= 1
TOP_SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The chains run through P0, P1, the top, P2 and P3, and their lengths come from the netlists.
# The kit models only the RVT cells, so the LVT and SLVT ones, fillers included, are RVT copies
# under their own names, written into the build folder. A missing netlist, a chain that cannot
# be traced, a compile error, a time-out and a crash all end as SCAN FAIL.
.PHONY: scan-top
scan-top:
	@set -o pipefail; \
	out=$(TOP_SCAN_DIR); mkdir -p $$out/cells; log=$$out/scan.log; \
	for file in $(TOP_SCAN_NETLIST) $(TOP_SCAN_BLOCK) $(TOP_SCAN_LEF); do \
	  test -f $$file || { echo "SCAN FAIL mtc_top: no file $$file"; exit 1; }; \
	done; \
	python3 scripts/scan_chains.py $(TOP_SCAN_NETLIST) --lef $(TOP_SCAN_LEF) \
	  --block mtc_channel=$(TOP_SCAN_BLOCK) --through u_ch0,u_ch1,u_ch2,u_ch3 \
	  --plusargs $$out/chains.txt > $$out/chains.log \
	  || { cat $$out/chains.log; echo "SCAN FAIL mtc_top: chains not traced"; exit 1; }; \
	tail -n 1 $$out/chains.log; \
	models=$$(ls $(TOP_SCAN_CELLS)/asap7sc7p5t_*_RVT_*.v) && [ -n "$$models" ] \
	  || { echo "SCAN FAIL mtc_top: no cell models in $(TOP_SCAN_CELLS)"; exit 1; }; \
	for vt in L SL; do \
	  for model in $$models $(TOP_SCAN_CELLS)/empty.v; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$out/cells/$$vt.$$(basename $$model); \
	  done; \
	done; \
	{ printf '%s\n' $$models $$out/cells/*.v $(TOP_SCAN_CELLS)/empty.v $(TOP_SCAN_BLOCK) \
	    $(TOP_SCAN_NETLIST) tb/models/fakeram_256x128.sv tb/mtc_top_scan_tb.sv; \
	  cat $$out/chains.txt; } > $$out/files.f; \
	start=$$(date +%s); rc=0; \
	timeout $(TOP_SCAN_TIMEOUT) $(POPPY) sim -f $$out/files.f --top mtc_top_scan_tb -nospecify \
	  --seed $(TOP_SCAN_SEED) --threads 4 +seed=$(TOP_SCAN_SEED) < /dev/null > $$log 2>&1 || rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
	if [ $$rc -eq 0 ] && [ "$$last" = "SCAN PASS mtc_top" ] && ! grep -q 'SCAN FAIL' $$log; then \
	  echo "SCAN PASS mtc_top ($$seconds s)"; \
	else \
	  grep -E 'SCAN FAIL|came out|rror' $$log | head -n 12; \
	  echo "SCAN FAIL mtc_top (exit $$rc, $$seconds s, log $$log)"; exit 1; \
	fi
