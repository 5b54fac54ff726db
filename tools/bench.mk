# ==============================================================================
# bench.mk: testbench build and runs in the simulator
# ==============================================================================

THREADS      ?= 8
DESIGN_JSON  ?= design.json
PYTHON       ?= python3
BENCH_DIR    ?= build/bench
BENCH_PERIOD ?= 1.111111
BENCH_BIN     = $(call bench_binary,$(BENCH_DIR))

# Sources, runs and macro models as design.json and sim/ give them
BENCH_RTL    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
BENCH_FILES  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
BENCH_MODELS := $(wildcard sim/macros/*.sv sim/cells/*.sv)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# $(call bench_binary,FOLDER) is the testbench binary built in FOLDER
bench_binary = $(1)/obj/cpf_tb

# $(call bench_build,FOLDER,SOURCES) builds the testbench of the macro models
# and SOURCES in FOLDER. Poppy takes Verilator's options and builds its own
# simulator of them.
define bench_build
	@test -n "$(BENCH_RTL)" -a -n "$(BENCH_FILES)" || { echo "bench.mk: no sources in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(1)
	poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique --top-module cpf_tb -j $(THREADS) \
	    --output-split 20000 --output-split-cfuncs 1000 -CFLAGS -O1 \
	    -Mdir $(1)/obj -o cpf_tb $(BENCH_MODELS) $(2) \
	    > $(1)/build.log 2>&1 || { grep -m 5 '%Error' $(1)/build.log; exit 1; }
endef

$(BENCH_BIN): $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS)
	$(call bench_build,$(BENCH_DIR),$(BENCH_RTL) $(BENCH_FILES))

# ------------------------------------------------------------------------------
# Runs: one for each plusargs entry of design.json
# ------------------------------------------------------------------------------

# $(call bench_run_list,FILE) writes the plusargs entries, one run a line
bench_run_list = $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' > $(1) \
                 && test -s $(1) || { echo "bench.mk: no runs in $(DESIGN_JSON)"; exit 1; }

# $(call bench_runs,BINARY,RUN LIST,FOLDER) runs BINARY once for each line of
# RUN LIST, with its log in FOLDER, and fails when a run fails. A run passes
# when its last line before the simulator's report is BENCH PASS and it
# printed no BENCH FAIL, so a missing binary fails every run.
define bench_runs
( failed=0; \
  while read -r args; do \
      name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
      log=$(3)/run.$$name.log; \
      start=$$(date +%s%N); \
      timeout 600 $(1) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
      seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
      verdict=$$(grep -v -E '^- |^FIGURE |^[[:space:]]*$$' $$log | tail -n 1); \
      if grep -q 'BENCH FAIL' $$log || [ "$$verdict" != "BENCH PASS" ]; then \
          failed=1; echo "FAIL  $$name ($$seconds ms): $$(grep -m 1 -E 'BENCH FAIL|MISMATCH' $$log)"; \
      else \
          echo "pass  $$name ($$seconds ms)"; \
      fi; \
      grep '^FIGURE ' $$log || true; \
  done < $(2); \
  exit $$failed )
endef

.PHONY: bench
bench: $(BENCH_BIN)
	@$(call bench_run_list,$(BENCH_DIR)/runs.txt)
	@$(call bench_runs,$(BENCH_BIN),$(BENCH_DIR)/runs.txt,$(BENCH_DIR))
