# Benches in Poppy: make -f tools/sim.mk sim-channel sim-top [SIM_SEED=N]

SHELL := /bin/bash
POPPY ?= poppy
SIM_DIR ?= build/sim
SIM_SEED ?= 1
SIM_TIMEOUT ?= 900

# files, top, runs (one plusargs entry a line) or period of a design's bench
SIM_JSON = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
  print({"files": "\n".join(d["files"] + b["files"] + ["+incdir+" + i for i in (d.get("inc") or []) + (b.get("inc") or [])]), \
         "top": b["top"], "runs": "\n".join(b["plusargs"]), "period": d["clocks"][0]["period_ns"]}[sys.argv[2]])'

.PHONY: sim-channel sim-top
sim-channel: DESIGN = mtc_channel
sim-top: DESIGN = mtc_top

# A run passes only when Poppy exits 0, prints no BENCH FAIL and ends on BENCH PASS.
sim-channel sim-top:
	@set -eo pipefail; \
	out=$(SIM_DIR)/$(DESIGN); mkdir -p $$out; \
	$(SIM_JSON) designs/$(DESIGN).json files > $$out/files.f; \
	top=$$($(SIM_JSON) designs/$(DESIGN).json top); \
	period=$$($(SIM_JSON) designs/$(DESIGN).json period); \
	$(SIM_JSON) designs/$(DESIGN).json runs > $$out/runs.txt; \
	runs=0; failed=0; \
	while read -r args; do \
	  runs=$$((runs + 1)); log=$$out/run$$runs.log; \
	  rc=0; timeout $(SIM_TIMEOUT) $(POPPY) sim -f $$out/files.f --top $$top --seed $(SIM_SEED) \
	    $$args +period_ns=$$period < /dev/null > $$log 2>&1 || rc=$$?; \
	  last=$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1); \
	  if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass $$args"; \
	  else \
	    echo "FAIL $$args (exit $$rc, $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $$out/runs.txt; \
	echo "$(DESIGN): $$((runs - failed)) passed, $$failed failed"; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ]
