# ==============================================================================
# bench.mk: testbench build and runs in the simulator
# ==============================================================================

THREADS      ?= 8
DESIGN_JSON  ?= design.json
PYTHON       ?= python3
BENCH_DIR    ?= build/bench
BENCH_PERIOD ?= 1.25
BENCH_BIN     = $(BENCH_DIR)/obj/cpf_tb

# Sources, runs and macro models as design.json and sim/ give them
BENCH_RTL    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
BENCH_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
BENCH_MODELS := $(wildcard sim/macros/*.sv sim/cells/*.sv)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# Poppy takes Verilator's options and builds its own simulator of them
$(BENCH_BIN): $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS)
	@test -n "$(BENCH_RTL)" -a -n "$(BENCH_FILES)" || { echo "bench.mk: no sources in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique --top-module cpf_tb -j $(THREADS) \
	    --output-split 20000 --output-split-cfuncs 1000 -CFLAGS -O1 \
	    -Mdir $(BENCH_DIR)/obj -o cpf_tb $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) \
	    > $(BENCH_DIR)/build.log 2>&1 || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# ------------------------------------------------------------------------------
# Runs: one for each plusargs entry of design.json
# ------------------------------------------------------------------------------

# A run passes when its last line before the simulator's report is BENCH PASS
# and it printed no BENCH FAIL. A missing binary or run list fails.
.PHONY: bench
bench: $(BENCH_BIN)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' \
	    > $(BENCH_DIR)/runs.txt
	@test -s $(BENCH_DIR)/runs.txt || { echo "bench.mk: no runs in $(DESIGN_JSON)"; exit 1; }
	@failed=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    log=$(BENCH_DIR)/run.$$name.log; \
	    start=$$(date +%s%N); \
	    timeout 600 $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	    seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    verdict=$$(grep -v -E '^- |^FIGURE |^[[:space:]]*$$' $$log | tail -n 1); \
	    if grep -q 'BENCH FAIL' $$log || [ "$$verdict" != "BENCH PASS" ]; then \
	        failed=1; echo "FAIL  $$name ($$seconds ms): $$(grep -m 1 -E 'BENCH FAIL|MISMATCH' $$log)"; \
	    else \
	        echo "pass  $$name ($$seconds ms)"; \
	    fi; \
	    grep '^FIGURE ' $$log || true; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed
