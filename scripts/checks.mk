# ==============================================================================
# checks.mk: own checks, their bad inputs and the sign-off run
# ==============================================================================

include tools/checks.mk

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# A saved layout is checked with CHECK_LAYOUT=FOLDER, and CHECK_SCAN_REPORT
# where its scan report lies elsewhere.
CHECK_LAYOUT      ?= $(BUILD)
CHECK_DB          ?= $(CHECK_LAYOUT)/8_eco.odb
CHECK_SYNTH       ?= $(CHECK_LAYOUT)/synth/$(DESIGN).v
CHECK_SCAN_REPORT ?= $(CHECK_LAYOUT)/scan_chains.txt
CHECK_DIR         ?= build/checks/$(notdir $(CHECK_LAYOUT))
CHECK_TEST_DIR    ?= build/checks/tests
CHECK_TIMEOUT     ?= 1200

ASAP7_DIR        := $(FLOW_HOME)/platforms/asap7
CHECK_LIBERTY    := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,LVT RVT SLVT, \
                      $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
CHECK_KIT_MODELS := $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
CHECK_OWN_MODELS := $(wildcard sim/cells/*.sv sim/macros/*.sv)

# ------------------------------------------------------------------------------
# Netlist and cell models
# ------------------------------------------------------------------------------

$(CHECK_DIR)/8_eco.v: $(CHECK_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/write_netlist.log; exit 1; }

# The kit models its RVT cells only. LVT and SLVT cells are written from
# Liberty, and the project's clock gate and macro models are kept.
define check_models
	@mkdir -p $(@D)
	@test $(words $(CHECK_LIBERTY)) -eq 15 -a $(words $(CHECK_KIT_MODELS)) -eq 5 \
	  || { echo "checks.mk: Liberty or RVT models of the kit not found under $(ASAP7_DIR)"; exit 1; }
	$(PYTHON) scripts/liberty_models.py $(addprefix --netlist ,$(1)) $(addprefix --liberty ,$(CHECK_LIBERTY)) \
	  $(addprefix --model ,$(CHECK_KIT_MODELS) $(CHECK_OWN_MODELS)) --output $@
endef

$(CHECK_DIR)/cells.sv: $(CHECK_DIR)/8_eco.v $(CHECK_SYNTH) scripts/liberty_models.py scripts/cells.py $(CHECK_OWN_MODELS)
	$(call check_models,$(CHECK_DIR)/8_eco.v $(CHECK_SYNTH))

# ------------------------------------------------------------------------------
# Simulation runs
# ------------------------------------------------------------------------------

# $(call check_run,TOP,NETLIST,MODELS,PLUSARGS,LOG) runs tests/TOP.sv on the
# netlist and leaves the exit status in LOG.status.
define check_run
	@$(call check_sim_list,$(CHECK_OWN_MODELS) $(3) $(2) tests/$(1).sv,$(CHECK_KIT_MODELS)) > $(basename $(5)).f
	@cat $(4) >> $(basename $(5)).f
	@start=$$(date +%s); status=0; \
	  timeout $(CHECK_TIMEOUT) $(call check_sim,$(1),$(basename $(5)).f,$(5)) || status=$$?; \
	  echo $$status > $(5).status; \
	  echo "$(1) on $(2): exit $$status after $$(( $$(date +%s) - start )) s"
endef

# $(call check_verdict,WORD,HEADER,LOG) shows the run's table and passes when
# the run exited 0, printed WORD PASS and never WORD FAIL.
check_verdict = { sed -n '/^ *$(2) /,/^$(1) /p' $(3); \
                  [ "$$(cat $(3).status)" = 0 ] && grep -q '^$(1) PASS' $(3) && ! grep -q '^$(1) FAIL' $(3); }

# ------------------------------------------------------------------------------
# Scan shift through every chain of the routed netlist
# ------------------------------------------------------------------------------

# Chain lengths, lockup latches and inversions are traced in the netlist and
# held to the scan report before the shift.
$(CHECK_DIR)/scan_chains.args: $(CHECK_DIR)/8_eco.v $(CHECK_SCAN_REPORT) scripts/scan_trace.py
	$(PYTHON) scripts/scan_trace.py $< --report $(CHECK_SCAN_REPORT) --plusargs $@

.PHONY: check-scan check-reset-x test-check-scan test-check-reset-x test-check-scripts test-checks signoff signoff-checks \
        check-macro-list test-check-withdrawn check-rows test-check-rows test-check-match test-check-queue release
check-scan: $(CHECK_DIR)/scan_chains.args $(CHECK_DIR)/cells.sv $(CHECK_DIR)/8_eco.v tests/scan_shift_tb.sv
	$(call check_run,scan_shift_tb,$(CHECK_DIR)/8_eco.v,$(CHECK_DIR)/cells.sv,$<,$(CHECK_DIR)/scan_shift.log)
	@$(call check_verdict,SCAN,chain,$(CHECK_DIR)/scan_shift.log) \
	  || { echo "check-scan: FAIL, see $(CHECK_DIR)/scan_shift.log"; exit 1; }

# ------------------------------------------------------------------------------
# Outputs after the minimum resets, four states from X
# ------------------------------------------------------------------------------

check-reset-x: $(CHECK_DIR)/cells.sv $(CHECK_DIR)/8_eco.v $(CHECK_SYNTH) tests/reset_x_tb.sv
	$(call check_run,reset_x_tb,$(CHECK_SYNTH),$(CHECK_DIR)/cells.sv,/dev/null,$(CHECK_DIR)/reset_x_synth.log)
	$(call check_run,reset_x_tb,$(CHECK_DIR)/8_eco.v,$(CHECK_DIR)/cells.sv,/dev/null,$(CHECK_DIR)/reset_x_route.log)
	@failed=0; \
	for netlist in synth route; do \
	  $(call check_verdict,XCHECK,output,$(CHECK_DIR)/reset_x_$$netlist.log) \
	    || { echo "check-reset-x: FAIL on the $$netlist netlist"; failed=1; }; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Both checks on bad inputs
# ------------------------------------------------------------------------------

$(CHECK_TEST_DIR)/%.cells.sv: tests/cases/%.v scripts/liberty_models.py scripts/cells.py
	$(call check_models,$<)

# The tracer must refuse a report with chain 3 reversed, and the shift must
# fail on chain 5 alone, whose last flop never shifts.
test-check-scan: $(CHECK_TEST_DIR)/scan_se_low.cells.sv tests/cases/scan_se_low.txt tests/cases/scan_swapped.txt \
                 scripts/scan_trace.py tests/scan_shift_tb.sv
	@if $(PYTHON) scripts/scan_trace.py tests/cases/scan_se_low.v --report tests/cases/scan_swapped.txt \
	    --plusargs $(CHECK_TEST_DIR)/scan_swapped.args > $(CHECK_TEST_DIR)/scan_swapped.txt 2>&1; then \
	  echo "scan_trace passed a reversed chain"; exit 1; \
	fi
	@grep 'chain 3: netlist and report differ' $(CHECK_TEST_DIR)/scan_swapped.txt
	$(PYTHON) scripts/scan_trace.py tests/cases/scan_se_low.v --report tests/cases/scan_se_low.txt \
	  --plusargs $(CHECK_TEST_DIR)/scan_se_low.args
	$(call check_run,scan_shift_tb,tests/cases/scan_se_low.v,$<,$(CHECK_TEST_DIR)/scan_se_low.args,$(CHECK_TEST_DIR)/scan_se_low.log)
	@if $(call check_verdict,SCAN,chain,$(CHECK_TEST_DIR)/scan_se_low.log); then \
	  echo "the scan shift passed a flop that never shifts"; exit 1; \
	fi
	@test "$$(awk 'NF == 7 && $$1 ~ /^[0-7]$$/ && $$6 > 0 { print $$1 }' $(CHECK_TEST_DIR)/scan_se_low.log)" = 5
	@echo "the scan checks fail on a reversed chain and on a flop that never shifts, as they must"

# The check must fail on line_ready alone, driven by a flop without reset.
test-check-reset-x: $(CHECK_TEST_DIR)/unreset_ready.cells.sv tests/reset_x_tb.sv
	$(call check_run,reset_x_tb,tests/cases/unreset_ready.v,$<,/dev/null,$(CHECK_TEST_DIR)/unreset_ready.log)
	@if $(call check_verdict,XCHECK,output,$(CHECK_TEST_DIR)/unreset_ready.log); then \
	  echo "the reset check passed an unknown line_ready"; exit 1; \
	fi
	@test "$$(awk 'NF == 6 && $$2 ~ /^(control|payload)$$/ && $$5 > 0 { print $$1 }' \
	  $(CHECK_TEST_DIR)/unreset_ready.log)" = line_ready
	@echo "the reset check fails on an unknown line_ready, as it must"

# The Vt share, the cell count and the clock insertion check must each fail
# on their bad input, and for that reason. The clock check has two, a clock
# through sixteen buffers and a register behind a delayed clock gate, which
# must fail on the register skew alone.
test-check-scripts: scripts/check_vt.py scripts/cell_count.py scripts/clock_insertion.tcl \
                    tests/cases/slvt_heavy.v tests/cases/two_modules.v tests/cases/clock_chain.def tests/cases/clock_chain.sdc \
                    tests/cases/clock_skew.def
	@mkdir -p $(CHECK_TEST_DIR)
	@if $(PYTHON) scripts/check_vt.py tests/cases/slvt_heavy.v > $(CHECK_TEST_DIR)/slvt_heavy.log 2>&1; then \
	  echo "check_vt passed a netlist half SLVT"; exit 1; \
	fi
	@grep 'check_vt: FAIL: SLVT 50.0%' $(CHECK_TEST_DIR)/slvt_heavy.log
	@if $(PYTHON) scripts/cell_count.py tests/cases/two_modules.v > $(CHECK_TEST_DIR)/two_modules.log 2>&1; then \
	  echo "cell_count counted a hierarchical netlist"; exit 1; \
	fi
	@grep 'expected one flat module' $(CHECK_TEST_DIR)/two_modules.log
	@if CPF_DEF=tests/cases/clock_chain.def CPF_SPEF=placement CPF_SDC=tests/cases/clock_chain.sdc \
	    $(OPENROAD) scripts/clock_insertion.tcl > $(CHECK_TEST_DIR)/clock_chain.log 2>&1; then \
	  echo "clock_insertion passed a clock through sixteen buffers"; exit 1; \
	fi
	@grep -E '^clk insertion, every sink .* FAIL' $(CHECK_TEST_DIR)/clock_chain.log
	@if CPF_DEF=tests/cases/clock_skew.def CPF_SPEF=placement CPF_SDC=tests/cases/clock_chain.sdc \
	    $(OPENROAD) scripts/clock_insertion.tcl > $(CHECK_TEST_DIR)/clock_skew.log 2>&1; then \
	  echo "clock_insertion passed a register behind a delayed clock gate"; exit 1; \
	fi
	@grep -E '^clk register skew .* FAIL' $(CHECK_TEST_DIR)/clock_skew.log
	@test "$$(grep -c ' limit .* FAIL' $(CHECK_TEST_DIR)/clock_skew.log)" = 1
	@grep -E '^u_gate +1 ' $(CHECK_TEST_DIR)/clock_skew.log
	@echo "the Vt, cell count and clock insertion checks fail on their bad inputs, as they must"


# ------------------------------------------------------------------------------
# Withdrawn macro
# ------------------------------------------------------------------------------

check-macro-list: scripts/check_macro_list.tcl $(FLOW_COMMON)
	$(OPENROAD) scripts/check_macro_list.tcl

# Each input that holds the withdrawn shape must fail for that reason, and the
# rebanked netlist must pass. The macro lists must fail on a setup script
# that keeps the shape.
WITHDRAWN_CASES := netlist=withdrawn_macro.v gds=withdrawn_macro.gds.txt lef=withdrawn_macro.lef \
                   liberty=withdrawn_macro.lib

test-check-withdrawn: scripts/check_withdrawn.py scripts/check_macro_list.tcl tests/cases/clean_macro.v \
                      $(foreach case,$(WITHDRAWN_CASES),tests/cases/$(lastword $(subst =, ,$(case)))) \
                      tests/cases/withdrawn_setup.tcl
	@mkdir -p $(CHECK_TEST_DIR)
	$(PYTHON) scripts/check_withdrawn.py --netlist tests/cases/clean_macro.v
	@for case in $(WITHDRAWN_CASES); do \
	  option=$${case%%=*}; input=tests/cases/$${case#*=}; log=$(CHECK_TEST_DIR)/withdrawn_$$option.log; status=0; \
	  $(PYTHON) scripts/check_withdrawn.py --$$option $$input > $$log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q ': withdrawn fakeram7_256x256: ' $$log; then \
	    cat $$log; echo "check_withdrawn did not fail on $$input for the withdrawn shape"; exit 1; \
	  fi; \
	  grep -m 1 ': withdrawn fakeram7_256x256: ' $$log; \
	done
	@if CHECK_SETUP=tests/cases/withdrawn_setup.tcl $(OPENROAD) scripts/check_macro_list.tcl \
	    > $(CHECK_TEST_DIR)/withdrawn_setup.log 2>&1; then \
	  echo "check_macro_list passed a setup that keeps the withdrawn shape"; exit 1; \
	fi
	@grep -E '^FAIL macro_(lefs|libs) .*fakeram7_256x256 among them' $(CHECK_TEST_DIR)/withdrawn_setup.log
	@test "$$(grep -c '^FAIL' $(CHECK_TEST_DIR)/withdrawn_setup.log)" = 2
	@echo "the withdrawn-macro checks fail on each input that holds the shape, as they must"

# ------------------------------------------------------------------------------
# Recorder rows against the model
# ------------------------------------------------------------------------------

# The bench is built again with tb/cpf_tb_rows.sv bound into the recorder,
# which compares the region buffer rows with the model's in every cycle, and
# tb/cpf_tb_queue.sv bound into the queue, which compares its head pointers
# with the oldest entries. The files stay out of design.json, because there a
# bench may not reach into the design.
ROWS_BENCH := tb/cpf_tb_rows.sv tb/cpf_tb_queue.sv
ROWS_DIR   ?= build/bench_rows

ifdef bench_build

ROWS_BIN := $(call bench_binary,$(ROWS_DIR))

$(ROWS_BIN): $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) $(ROWS_BENCH)
	$(call bench_build,$(ROWS_DIR),$(BENCH_RTL) $(BENCH_FILES) $(ROWS_BENCH))

check-rows: $(ROWS_BIN)
	@$(call bench_run_list,$(ROWS_DIR)/runs.txt)
	@$(call bench_runs,$(ROWS_BIN),$(ROWS_DIR)/runs.txt,$(ROWS_DIR)) \
	  || { echo "check-rows: FAIL, see $(ROWS_DIR)"; exit 1; }
	@echo "check-rows: every bench run passed with the rows compared"

# The check must fail on a copy of the RTL whose recorder skips the
# first-invalid rule for row 0. The bench alone passes that recorder, because
# the rows are not seen at the ports.
ROWS_CASE_DIR := $(CHECK_TEST_DIR)/record_first_invalid
ROWS_CASE_BIN := $(call bench_binary,$(ROWS_CASE_DIR))
ROWS_CASE_RTL := $(patsubst rtl/%,$(ROWS_CASE_DIR)/rtl/%,$(BENCH_RTL))

$(ROWS_CASE_BIN): $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) $(ROWS_BENCH) \
                  tests/cases/record_first_invalid.patch
	rm -rf $(ROWS_CASE_DIR)
	mkdir -p $(ROWS_CASE_DIR)/rtl
	cp $(filter rtl/%,$(BENCH_RTL)) $(ROWS_CASE_DIR)/rtl/
	patch --quiet $(ROWS_CASE_DIR)/rtl/cpf_record.sv tests/cases/record_first_invalid.patch
	$(call bench_build,$(ROWS_CASE_DIR),$(ROWS_CASE_RTL) $(BENCH_FILES) $(ROWS_BENCH))

test-check-rows: $(ROWS_CASE_BIN)
	@rm -f $(ROWS_CASE_DIR)/run.*.log
	@printf '%s\n' '+test=workload' '+test=record +pclk_phase_ns=0.23' > $(ROWS_CASE_DIR)/runs.txt
	@if $(call bench_runs,$(ROWS_CASE_BIN),$(ROWS_CASE_DIR)/runs.txt,$(ROWS_CASE_DIR)); then \
	  echo "the row check passed a recorder that skips an invalid row 0"; exit 1; \
	fi
	@test "$$(grep -l '^ROWS MISMATCH' $(ROWS_CASE_DIR)/run.*.log | wc -l)" = 2
	@echo "the row check fails on the recorder that skips an invalid row 0, as it must"

# The registered set match must fail the check on a copy of the RTL whose
# match leaves out the set that a row installs.
MATCH_CASE_DIR := $(CHECK_TEST_DIR)/record_match_install
MATCH_CASE_BIN := $(call bench_binary,$(MATCH_CASE_DIR))
MATCH_CASE_RTL := $(patsubst rtl/%,$(MATCH_CASE_DIR)/rtl/%,$(BENCH_RTL))

$(MATCH_CASE_BIN): $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) $(ROWS_BENCH) \
                   tests/cases/record_match_install.patch
	rm -rf $(MATCH_CASE_DIR)
	mkdir -p $(MATCH_CASE_DIR)/rtl
	cp $(filter rtl/%,$(BENCH_RTL)) $(MATCH_CASE_DIR)/rtl/
	patch --quiet $(MATCH_CASE_DIR)/rtl/cpf_record.sv tests/cases/record_match_install.patch
	$(call bench_build,$(MATCH_CASE_DIR),$(MATCH_CASE_RTL) $(BENCH_FILES) $(ROWS_BENCH))

test-check-match: $(MATCH_CASE_BIN)
	@rm -f $(MATCH_CASE_DIR)/run.*.log
	@printf '%s\n' '+test=workload' '+test=record +pclk_phase_ns=0.23' > $(MATCH_CASE_DIR)/runs.txt
	@if $(call bench_runs,$(MATCH_CASE_BIN),$(MATCH_CASE_DIR)/runs.txt,$(MATCH_CASE_DIR)); then \
	  echo "the row check passed a set match that misses the row install"; exit 1; \
	fi
	@test "$$(grep -l '^BENCH FAIL: registered set match differs' $(MATCH_CASE_DIR)/run.*.log | wc -l)" = 2
	@echo "the row check fails on the set match that misses the row install, as it must"

# The queue check must fail on a copy of the RTL whose BTB head pointer skips
# the next oldest entry when the head leaves.
QUEUE_CASE_DIR := $(CHECK_TEST_DIR)/queue_head_leave
QUEUE_CASE_BIN := $(call bench_binary,$(QUEUE_CASE_DIR))
QUEUE_CASE_RTL := $(patsubst rtl/%,$(QUEUE_CASE_DIR)/rtl/%,$(BENCH_RTL))

$(QUEUE_CASE_BIN): $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) $(ROWS_BENCH) \
                   tests/cases/queue_head_leave.patch
	rm -rf $(QUEUE_CASE_DIR)
	mkdir -p $(QUEUE_CASE_DIR)/rtl
	cp $(filter rtl/%,$(BENCH_RTL)) $(QUEUE_CASE_DIR)/rtl/
	patch --quiet $(QUEUE_CASE_DIR)/rtl/cpf_queue.sv tests/cases/queue_head_leave.patch
	$(call bench_build,$(QUEUE_CASE_DIR),$(QUEUE_CASE_RTL) $(BENCH_FILES) $(ROWS_BENCH))

test-check-queue: $(QUEUE_CASE_BIN)
	@rm -f $(QUEUE_CASE_DIR)/run.*.log
	@printf '%s\n' '+test=workload' '+test=backpressure +pclk_phase_ns=1.07' > $(QUEUE_CASE_DIR)/runs.txt
	@if $(call bench_runs,$(QUEUE_CASE_BIN),$(QUEUE_CASE_DIR)/runs.txt,$(QUEUE_CASE_DIR)); then \
	  echo "the queue check passed a BTB head that skips the next oldest entry"; exit 1; \
	fi
	@test "$$(grep -l '^BENCH FAIL: queue head pointer differs' $(QUEUE_CASE_DIR)/run.*.log | wc -l)" = 2
	@echo "the queue check fails on the BTB head that skips the next oldest entry, as it must"

else

# Without the bench rules the row check cannot run, so it fails.
check-rows test-check-rows test-check-match test-check-queue:
	@echo "$@: FAIL, no testbench rules under tools/"; exit 1

endif

# ------------------------------------------------------------------------------
# WALK_IND transfer bit
# ------------------------------------------------------------------------------

# The meet run must fail on a copy of the RTL whose WALK_IND transfer bit
# loads at every pclk edge, and only in its phase walk_ind_transfer. The bench
# passed that copy before the phase was added.
TRANSFER_CASE_DIR := $(CHECK_TEST_DIR)/transfer_bit_free
TRANSFER_CASE_RTL := $(patsubst rtl/%,$(TRANSFER_CASE_DIR)/rtl/%,$(BENCH_RTL))

.PHONY: test-walk-ind-transfer

ifdef bench_build

TRANSFER_CASE_BIN := $(call bench_binary,$(TRANSFER_CASE_DIR))

$(TRANSFER_CASE_BIN): $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) tests/cases/transfer_bit_free.patch
	rm -rf $(TRANSFER_CASE_DIR)
	mkdir -p $(TRANSFER_CASE_DIR)/rtl
	cp $(filter rtl/%,$(BENCH_RTL)) $(TRANSFER_CASE_DIR)/rtl/
	patch --quiet $(TRANSFER_CASE_DIR)/rtl/cpf_cdc.sv tests/cases/transfer_bit_free.patch
	$(call bench_build,$(TRANSFER_CASE_DIR),$(TRANSFER_CASE_RTL) $(BENCH_FILES))

test-walk-ind-transfer: $(TRANSFER_CASE_BIN)
	@rm -f $(TRANSFER_CASE_DIR)/run.*.log
	@printf '%s\n' '+test=meet +pclk_phase_ns=0.41' > $(TRANSFER_CASE_DIR)/runs.txt
	@if $(call bench_runs,$(TRANSFER_CASE_BIN),$(TRANSFER_CASE_DIR)/runs.txt,$(TRANSFER_CASE_DIR)); then \
	  echo "the bench passed a transfer bit that loads at every edge"; exit 1; \
	fi
	@awk '/^PHASE /{phase = $$2} /MISMATCH/ && !found {found = 1; wrong = phase != "walk_ind_transfer"; \
	  print "first mismatch in phase " phase} END {exit !found || wrong}' $(TRANSFER_CASE_DIR)/run.*.log
	@echo "the bench fails on a transfer bit that loads at every edge, in phase walk_ind_transfer, as it must"

else

test-walk-ind-transfer:
	@echo "$@: FAIL, no testbench rules under tools/"; exit 1

endif

# ------------------------------------------------------------------------------
# Recorder merge against the row a cycle late
# ------------------------------------------------------------------------------

# Each of the record run's phases region_pair and line_twice, run alone, must
# fail on a copy of the RTL whose merge compares each bundle with the rows as
# they stood a cycle earlier. The whole record run fails on it as well, at its
# third offer of one line.
RECORD_STALE_DIR    := $(CHECK_TEST_DIR)/record_stale_row
RECORD_STALE_RTL    := $(patsubst rtl/%,$(RECORD_STALE_DIR)/rtl/%,$(BENCH_RTL))

.PHONY: test-record-stale

ifdef bench_build

RECORD_STALE_BIN := $(call bench_binary,$(RECORD_STALE_DIR))

$(RECORD_STALE_BIN): $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) tests/cases/record_stale_row.patch
	rm -rf $(RECORD_STALE_DIR)
	mkdir -p $(RECORD_STALE_DIR)/rtl
	cp $(filter rtl/%,$(BENCH_RTL)) $(RECORD_STALE_DIR)/rtl/
	patch --quiet $(RECORD_STALE_DIR)/rtl/cpf_record.sv tests/cases/record_stale_row.patch
	$(call bench_build,$(RECORD_STALE_DIR),$(RECORD_STALE_RTL) $(BENCH_FILES))

test-record-stale: $(RECORD_STALE_BIN)
	@rm -f $(RECORD_STALE_DIR)/run.*.log
	@printf '%s\n' '+test=record +pclk_phase_ns=0.23 +phase_only=region_pair' \
	  '+test=record +pclk_phase_ns=0.23 +phase_only=line_twice' > $(RECORD_STALE_DIR)/runs.txt
	@if $(call bench_runs,$(RECORD_STALE_BIN),$(RECORD_STALE_DIR)/runs.txt,$(RECORD_STALE_DIR)); then \
	  echo "the bench passed a recorder that compares with the row a cycle late"; exit 1; \
	fi
	@for log in $(RECORD_STALE_DIR)/run.*.log; do \
	  awk '/^PHASE /{phase = $$2} /MISMATCH|CHECK FAILED/ && !found {found = 1; first = phase; \
	    print FILENAME ": first failure in phase " phase} /BENCH FAIL/ {failed = 1} \
	    END {exit !(found && failed && (first == "region_pair" || first == "line_twice"))}' $$log \
	    || { echo "$$log: no failure in its phase"; exit 1; }; \
	done
	@test "$$(grep -l 'BENCH FAIL' $(RECORD_STALE_DIR)/run.*.log | wc -l)" = 2
	@echo "the bench fails on a recorder that compares with the row a cycle late, in its own phases, as it must"

else

test-record-stale:
	@echo "$@: FAIL, no testbench rules under tools/"; exit 1

endif

# ------------------------------------------------------------------------------
# Base layers of a metal-only revision
# ------------------------------------------------------------------------------

# The released GDS is GDS_BASE and the revision GDS_REVISED. Every layer but
# M1 to M7 and V1 to V6 must be equal, and so must the outline.
GDS_BASE    ?=
GDS_REVISED ?=

.PHONY: check-gds-xor test-check-gds-xor
check-gds-xor: scripts/gds_xor.py
	@test -n "$(GDS_BASE)" -a -n "$(GDS_REVISED)" || { echo "check-gds-xor: FAIL, give GDS_BASE and GDS_REVISED"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	$(GDS_PYTHON) scripts/gds_xor.py --base $(GDS_BASE) --revised $(GDS_REVISED) | tee $(CHECK_DIR)/gds_xor.log

# The check must fail on a copy of GDS_BASE with one logic cell moved by one
# site, for the base layers that the move changes.
test-check-gds-xor: scripts/gds_xor.py tests/cases/moved_cell.py
	@test -n "$(GDS_BASE)" || { echo "test-check-gds-xor: FAIL, give GDS_BASE"; exit 1; }
	@mkdir -p $(CHECK_TEST_DIR)
	$(GDS_PYTHON) tests/cases/moved_cell.py $(GDS_BASE) $(CHECK_TEST_DIR)/moved_cell.gds
	@status=0; \
	  $(GDS_PYTHON) scripts/gds_xor.py --base $(GDS_BASE) --revised $(CHECK_TEST_DIR)/moved_cell.gds \
	    > $(CHECK_TEST_DIR)/moved_cell.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    cat $(CHECK_TEST_DIR)/moved_cell.log; echo "gds_xor did not fail on the moved cell (exit $$status)"; exit 1; \
	  fi
	@grep -E '^gds_xor: FAIL \([0-9]+ layers? differ: .*V0 drawing 18/0' $(CHECK_TEST_DIR)/moved_cell.log
	@echo "gds_xor fails on a GDS with one cell moved, as it must"

test-checks: test-check-scan test-check-reset-x test-check-scripts test-check-withdrawn test-check-rows \
             test-check-match test-check-queue test-walk-ind-transfer test-record-stale test-periods

# ------------------------------------------------------------------------------
# Phases run alone
# ------------------------------------------------------------------------------

# The reset_apb run hosts the phases at the edges of an APB reset. Each is
# also run alone from the first reset, outside the bench list, which the
# sign-off command holds to twelve runs.
ALONE_PHASES := apb_first_access apb_reset_abandon

.PHONY: bench-alone
bench-alone: $(BENCH_BIN)
	@for phase in $(ALONE_PHASES); do echo "+test=reset_apb +pclk_phase_ns=0.91 +phase_only=$$phase"; done > $(BENCH_DIR)/alone.txt
	@$(call bench_runs,$(BENCH_BIN),$(BENCH_DIR)/alone.txt,$(BENCH_DIR))

# ------------------------------------------------------------------------------
# Bench at release 1.5's period
# ------------------------------------------------------------------------------

# The bench runs at the design's core period of 10/9 ns. Every run is repeated
# at 1.25 ns, where release 1.5 was signed off, and the faulty copies that the
# bench and the row check must fail there fail as at 10/9 ns.
SLOW_PERIOD := 1.25

.PHONY: bench-slow test-periods
bench-slow:
	$(MAKE) bench bench-alone BENCH_DIR=build/bench_slow BENCH_PERIOD=$(SLOW_PERIOD)

test-periods:
	$(MAKE) test-walk-ind-transfer BENCH_PERIOD=$(SLOW_PERIOD)
	$(MAKE) test-check-rows BENCH_PERIOD=$(SLOW_PERIOD)
	$(MAKE) test-record-stale BENCH_PERIOD=$(SLOW_PERIOD)

# ------------------------------------------------------------------------------
# Sign-off from a clean build
# ------------------------------------------------------------------------------

SIGNOFF_STEPS = $(CHECK_DIR)/signoff_steps.txt

# $(call signoff_step,NAME,COMMAND[,LAST LINE]) runs one step into its own log
# and records its result. With LAST LINE, the log must also end with it.
define signoff_step
	@start=$$(date +%s); status=0; \
	  $(2) > $(CHECK_DIR)/signoff_$(1).log 2>&1 || status=$$?; \
	  $(if $(3),tail -n 1 $(CHECK_DIR)/signoff_$(1).log | grep -q '$(3)' || status=1;) \
	  result=$$([ $$status -eq 0 ] && echo pass || echo FAIL); \
	  printf '%-16s %-4s %6d s  %s\n' $(1) $$result $$(( $$(date +%s) - start )) $(CHECK_DIR)/signoff_$(1).log \
	    | tee -a $(SIGNOFF_STEPS)
endef

# The design is rebuilt from nothing to GDS and then judged. signoff-checks
# judges the present build alone: every step runs, also after one has
# failed, and the target fails if any step failed.
SIGNOFF_FLAGS ?=
SIGNOFF_RUN   ?= signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS)
LEVEL_DEF     := $(BUILD)/8_eco.def
LEVEL_NETLIST := $(BUILD)/8_eco.v
LEVEL_SPEF    := $(BUILD)/8_eco.spef
LEVEL_GDS     := $(BUILD)/$(DESIGN).gds
LEVEL_SDC     := constraints/func.sdc
LEVEL_STEPS   := 11

signoff:
	rm -rf $(BUILD) build/checks
	$(MAKE) gds picture sources hold-report
	$(MAKE) signoff-checks

# The release build: the same clean rebuild, the sign-off command with its
# release bars, which compare the figures with runs/signoff.csv, every own
# check, and the hand-off views with their check.
release:
	rm -rf $(BUILD) build/checks
	$(MAKE) gds picture sources hold-report
	status=0; \
	  $(MAKE) signoff-checks SIGNOFF_RUN="signoff run signoff/$(DESIGN).toml --release" || status=1; \
	  $(MAKE) views || status=1; \
	  $(MAKE) check-views || status=1; \
	  $(MAKE) test-check-views || status=1; \
	  if [ $$status -ne 0 ]; then echo "release: a step failed"; exit 1; fi
	@echo "release: every step passed"

signoff-checks:
	@mkdir -p $(CHECK_DIR)
	@echo "source $$(git describe --always --dirty 2>/dev/null || echo unknown)" > $(SIGNOFF_STEPS)
	$(call signoff_step,signoff,$(SIGNOFF_RUN),^SIGNOFF PASS)
	$(call signoff_step,scan,$(MAKE) check-scan)
	$(call signoff_step,reset_x,$(MAKE) check-reset-x)
	$(call signoff_step,rows,$(MAKE) check-rows)
	$(call signoff_step,withdrawn,$(PYTHON) scripts/check_withdrawn.py --netlist $(CHECK_SYNTH) \
	  --netlist $(BUILD)/4_scan.v --netlist $(LEVEL_NETLIST) --gds $(LEVEL_GDS))
	$(call signoff_step,macro_list,$(MAKE) check-macro-list)
	$(call signoff_step,vt,$(PYTHON) scripts/check_vt.py $(LEVEL_NETLIST))
	$(call signoff_step,clock_ss,CPF_DEF=$(LEVEL_DEF) CPF_SPEF=$(LEVEL_SPEF) CPF_SDC=$(LEVEL_SDC) CPF_CORNER=SS \
	  $(OPENROAD) scripts/clock_insertion.tcl)
	$(call signoff_step,clock_ff,CPF_DEF=$(LEVEL_DEF) CPF_SPEF=$(LEVEL_SPEF) CPF_SDC=$(LEVEL_SDC) CPF_CORNER=FF \
	  $(OPENROAD) scripts/clock_insertion.tcl)
	$(call signoff_step,cell_count,$(PYTHON) scripts/cell_count.py $(LEVEL_DEF))
	$(call signoff_step,floorplan,$(MAKE) check-floorplan)
	@test $$(grep -c -E ' (pass|FAIL) ' $(SIGNOFF_STEPS)) -eq $(LEVEL_STEPS) || { echo "signoff: a step left no result"; exit 1; }
	@! grep -q ' FAIL ' $(SIGNOFF_STEPS) || { echo "signoff: FAIL"; exit 1; }
	@echo "signoff: every step passed"
