# ==============================================================================
# Makefile: cpf from RTL to GDS and hand-off views
# ==============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := cpf
BUILD  := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS   := $(BUILD)/logs

-include tools/tools.mk

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

THREADS       ?= 8
SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
PNR           ?= openroad -threads $(THREADS) -no_init -exit
OPENROAD      ?= openroad -no_init -exit
PYTHON        ?= python3
GDS_PYTHON    ?= $(PYTHON_EXE)

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export BUILD_DIR    := $(BUILD)
export NETLIST      := $(SYNTH_NETLIST)
export THREADS
export SDC_FUNC     ?= constraints/func.sdc
export SDC_SHIFT    ?= constraints/shift.sdc
export SDC_CAPTURE  ?= constraints/capture.sdc

FLOW_COMMON := flow/setup.tcl flow/settings.tcl
CONSTRAINTS := $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE) constraints/cpf.sdc

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage has a stamp that holds a sum over its script, its settings and
# the stamp of the stage before it. The stamp is rewritten only when that sum
# changes, so a stage is redone when the content of an input changes, not its
# date. The stamp of the first stage sums the netlist itself.
define sum_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out stamp-always,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Runs a stage script, with the environment in the third argument, and keeps
# its log. On failure the end of the log is shown.
define run_stage
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "stage $(1)"
	@start=$$(date +%s); \
	  $(3) $(PNR) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 || { tail -n 40 $(LOGS)/$(1).log; exit 1; }; \
	  echo "stage $(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

.PHONY: stamp-always
stamp-always:

$(STAMPS)/2_floorplan: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) stamp-always
	$(sum_inputs)
$(STAMPS)/3_pdn: $(STAMPS)/2_floorplan flow/pdn.tcl $(FLOW_COMMON) stamp-always
	$(sum_inputs)
$(STAMPS)/4_scan: $(STAMPS)/3_pdn flow/scan.tcl flow/paths.tcl $(FLOW_COMMON) stamp-always
	$(sum_inputs)
$(STAMPS)/5_place: $(STAMPS)/4_scan flow/place.tcl flow/spares.tcl flow/checks.tcl flow/paths.tcl $(FLOW_COMMON) $(CONSTRAINTS) stamp-always
	$(sum_inputs)
$(STAMPS)/6_cts: $(STAMPS)/5_place flow/cts.tcl flow/clocks.tcl flow/scan_order.tcl flow/paths.tcl $(CTS_HOOK) $(FLOW_COMMON) $(CONSTRAINTS) stamp-always
	$(sum_inputs)
$(STAMPS)/7_route: $(STAMPS)/6_cts flow/route.tcl flow/paths.tcl $(FLOW_COMMON) $(CONSTRAINTS) stamp-always
	$(sum_inputs)
$(STAMPS)/8_eco: $(STAMPS)/7_route flow/eco.tcl flow/clocks.tcl flow/paths.tcl $(FLOW_COMMON) $(CONSTRAINTS) stamp-always
	$(sum_inputs)

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(STAMPS)/2_floorplan
	$(call run_stage,2_floorplan,floorplan)
$(BUILD)/3_pdn.odb $(BUILD)/3_pdn.def &: $(STAMPS)/3_pdn | $(BUILD)/2_floorplan.odb
	$(call run_stage,3_pdn,pdn)
$(BUILD)/4_scan.odb $(BUILD)/4_scan.def $(BUILD)/4_scan.v $(BUILD)/4_scan_chains.txt &: $(STAMPS)/4_scan | $(BUILD)/3_pdn.odb
	$(call run_stage,4_scan,scan)
$(BUILD)/5_place.odb $(BUILD)/5_place.def $(BUILD)/5_place.v &: $(STAMPS)/5_place | $(BUILD)/4_scan.odb
	$(call run_stage,5_place,place)
$(BUILD)/6_cts.odb $(BUILD)/6_cts.def $(BUILD)/scan_chains.txt &: $(STAMPS)/6_cts | $(BUILD)/5_place.odb
	$(call run_stage,6_cts,cts)
$(BUILD)/7_route.odb $(BUILD)/7_route.def &: $(STAMPS)/7_route | $(BUILD)/6_cts.odb
	$(call run_stage,7_route,route)
$(BUILD)/8_eco.odb $(BUILD)/8_eco.def $(BUILD)/8_eco.v &: $(STAMPS)/8_eco | $(BUILD)/7_route.odb
	$(call run_stage,8_eco,eco)

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------

$(BUILD)/$(DESIGN).gds: $(BUILD)/8_eco.def flow/gds.py
	@mkdir -p $(LOGS)
	$(GDS_PYTHON) flow/gds.py $(BUILD)/8_eco.def $@ > $(LOGS)/9_gds.log 2>&1 || { tail -n 20 $(LOGS)/9_gds.log; exit 1; }

$(BUILD)/$(DESIGN).png: $(BUILD)/8_eco.def flow/picture.tcl $(FLOW_COMMON)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 PICTURE_LAYERS="M3 M4 M5 M6 M7" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -n 20 $(LOGS)/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Hold buffer report
# ------------------------------------------------------------------------------

# A saved layout is reported with HOLD_LAYOUT=FOLDER. The report is written
# into this build folder either way, and anew at every call, because it may
# come from another layout than the last time.
HOLD_LAYOUT ?= $(BUILD)

hold-report: $(HOLD_LAYOUT)/8_eco.odb $(HOLD_LAYOUT)/6_cts.def $(HOLD_LAYOUT)/7_route.def flow/hold_buffers.tcl \
             scripts/port_groups.tcl $(FLOW_COMMON) $(CONSTRAINTS)
	@mkdir -p $(LOGS) $(BUILD)/reports
	HOLD_DB=$< HOLD_SPEF=$(HOLD_LAYOUT)/8_eco.spef HOLD_CELLS=$(HOLD_LAYOUT)/reports/8_eco_cells.txt \
	  HOLD_CTS_DEF=$(HOLD_LAYOUT)/6_cts.def HOLD_ROUTE_DEF=$(HOLD_LAYOUT)/7_route.def \
	  HOLD_REPORT=$(BUILD)/reports/hold_buffers.rpt $(PNR) flow/hold_buffers.tcl > $(LOGS)/hold_buffers.log 2>&1 \
	  || { tail -n 20 $(LOGS)/hold_buffers.log; exit 1; }
	@tail -n 1 $(LOGS)/hold_buffers.log

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Clusters by region, a map, and the nearest spare of each type to the drivers of
# SPARE_NETS. The default nets are driven by u_scan.scan_kind[0],
# u_record.g_entry[0].data[1] and u_queue.g_entry[1].data_q[0].
SPARE_NETS ?= _02880_ _03592_ _00195_

spare-report: $(BUILD)/8_eco.def scripts/spare_map.tcl $(FLOW_COMMON)
	@mkdir -p $(BUILD)/reports
	SPARE_DEF=$< SPARE_NETS="$(SPARE_NETS)" SPARE_SVG=$(BUILD)/reports/spares.svg $(OPENROAD) scripts/spare_map.tcl \
	  > $(LOGS)/spare_map.log 2>&1 || { tail -n 20 $(LOGS)/spare_map.log; exit 1; }
	convert $(BUILD)/reports/spares.svg -colors 16 $(BUILD)/reports/spares.png
	@sed -n '/^Spare clusters/,$$p' $(LOGS)/spare_map.log | tee $(BUILD)/reports/spares.rpt

# ------------------------------------------------------------------------------
# Metal-only revision
# ------------------------------------------------------------------------------

# A later revision of this layout rewires spare cells on the routed database.
# REVISION_CHANGES is its change list and REVISION_NEW_NETS the pattern of the
# nets that it adds. REVISION_SDC_DIR holds the revision's constraints.
REVISION          := build/$(DESIGN)_revision
REVISION_CHANGES  ?=
REVISION_NEW_NETS ?=
REVISION_SDC_DIR  ?= constraints
REVISION_SDC      := $(addprefix $(REVISION_SDC_DIR)/,func.sdc shift.sdc capture.sdc cpf.sdc)
REVISION_ENV      := BUILD_DIR=$(REVISION) SDC_FUNC=$(REVISION_SDC_DIR)/func.sdc SDC_SHIFT=$(REVISION_SDC_DIR)/shift.sdc \
                     SDC_CAPTURE=$(REVISION_SDC_DIR)/capture.sdc

$(REVISION)/stamps/9_revision: $(STAMPS)/8_eco flow/revision.tcl $(REVISION_CHANGES) $(REVISION_SDC) flow/paths.tcl \
                               $(FLOW_COMMON) stamp-always
	@test -n "$(REVISION_CHANGES)" -a -n "$(REVISION_NEW_NETS)" || { echo "revision: give REVISION_CHANGES and REVISION_NEW_NETS"; exit 1; }
	$(sum_inputs)

$(REVISION)/9_revision.odb $(REVISION)/9_revision.def $(REVISION)/9_revision.v $(REVISION)/9_revision.spef &: \
    $(REVISION)/stamps/9_revision | $(BUILD)/8_eco.odb
	@mkdir -p $(REVISION)/logs
	@echo "stage 9_revision"
	$(REVISION_ENV) REVISION_BASE=$(BUILD)/8_eco.odb REVISION_CHANGES=$(REVISION_CHANGES) REVISION_NEW_NETS="$(REVISION_NEW_NETS)" \
	  $(PNR) flow/revision.tcl > $(REVISION)/logs/9_revision.log 2>&1 || { tail -n 40 $(REVISION)/logs/9_revision.log; exit 1; }
	@sed -n '/^After the revision/,/^capture_ff/p' $(REVISION)/logs/9_revision.log

$(REVISION)/$(DESIGN).gds: $(REVISION)/9_revision.def flow/gds.py
	$(GDS_PYTHON) flow/gds.py $< $@ > $(REVISION)/logs/gds.log 2>&1 || { tail -n 20 $(REVISION)/logs/gds.log; exit 1; }

.PHONY: revision revision-gds
revision:     $(REVISION)/9_revision.odb
revision-gds: $(REVISION)/$(DESIGN).gds

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views are written from the layout VIEW_LAYOUT/VIEW_STAGE.
VIEW_LAYOUT  ?= $(BUILD)
VIEW_STAGE   ?= 8_eco
VIEW_STAMP   ?= $(STAMPS)/8_eco
VIEW_SDC     ?= $(CONSTRAINTS)
VIEW_ENV     ?=
VIEWS        := $(VIEW_LAYOUT)/views
VIEW_MODES   := func shift capture
VIEW_CORNERS := ss ff
VIEW_CHECKS  ?= build/checks/views

VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc) \
              $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef)

# Stamps as for the stages, so that a view is redone when the content of the
# layout, its script or the constraints changes
$(VIEW_LAYOUT)/stamps/views: $(VIEW_STAMP) flow/views.tcl $(FLOW_COMMON) $(VIEW_SDC) stamp-always
	$(sum_inputs)
$(VIEW_CORNERS:%=$(VIEW_LAYOUT)/stamps/extract_%): $(VIEW_LAYOUT)/stamps/extract_%: $(VIEW_STAMP) flow/extract.tcl $(FLOW_COMMON) stamp-always
	$(sum_inputs)
$(VIEW_CORNERS:%=$(VIEW_LAYOUT)/stamps/timing_model_%): $(VIEW_LAYOUT)/stamps/timing_model_%: $(VIEW_LAYOUT)/stamps/extract_% flow/timing_model.tcl \
                                            $(VIEWS_HOOK) $(FLOW_COMMON) $(VIEW_SDC) stamp-always
	$(sum_inputs)

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc) &: $(VIEW_LAYOUT)/stamps/views | $(VIEW_LAYOUT)/$(VIEW_STAGE).odb
	$(call run_stage,views,views,$(VIEW_ENV))

$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef): $(VIEWS)/$(DESIGN)_%.spef: $(VIEW_LAYOUT)/stamps/extract_% | $(VIEW_LAYOUT)/$(VIEW_STAGE).odb
	@mkdir -p $(LOGS)
	$(VIEW_ENV) VIEW_CORNER=$* $(PNR) flow/extract.tcl > $(LOGS)/extract_$*.log 2>&1 || { tail -n 20 $(LOGS)/extract_$*.log; exit 1; }

# One corner per session, or a fast view takes the slow clock-to-output.
$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib): $(VIEWS)/$(DESIGN)_%.lib: $(VIEW_LAYOUT)/stamps/timing_model_% | $(VIEWS)/$(DESIGN)_%.spef
	@mkdir -p $(LOGS)
	$(VIEW_ENV) VIEW_CORNER=$* $(PNR) flow/timing_model.tcl > $(LOGS)/timing_model_$*.log 2>&1 || { tail -n 20 $(LOGS)/timing_model_$*.log; exit 1; }

# ------------------------------------------------------------------------------
# View check
# ------------------------------------------------------------------------------

# Port slack of the routed layout and its budgets for the abstract, per corner
$(VIEW_CORNERS:%=$(VIEW_CHECKS)/flat_%.stamp): $(VIEW_CHECKS)/flat_%.stamp: $(VIEW_LAYOUT)/stamps/extract_% scripts/flat_ports.tcl \
                                              scripts/port_groups.tcl $(FLOW_COMMON) $(VIEW_SDC) stamp-always
	$(sum_inputs)
$(VIEW_CORNERS:%=$(VIEW_CHECKS)/flat_%.txt): $(VIEW_CHECKS)/flat_%.txt: $(VIEW_CHECKS)/flat_%.stamp \
                                            | $(VIEWS)/$(DESIGN)_%.spef $(VIEW_LAYOUT)/$(VIEW_STAGE).def
	rm -f $(@:.txt=.sdc)
	$(VIEW_ENV) CHECK_CORNER=$* CHECK_FLAT_DEF=$(VIEW_LAYOUT)/$(VIEW_STAGE).def CHECK_FLAT_SPEF=$(VIEWS)/$(DESIGN)_$*.spef \
	  CHECK_FLAT_SLACK=$@ CHECK_FLAT_SDC=$(@:.txt=.sdc) \
	  $(OPENROAD) scripts/flat_ports.tcl > $(@:.txt=.log) 2>&1 || { tail -n 20 $(@:.txt=.log); exit 1; }

# $(call CHECK_VIEWS,FOLDER[,CORNER,LIBERTY[,LEF]]) runs the view check with
# its wrappers in FOLDER, with LIBERTY in place of that corner's abstract and
# LEF in place of the LEF abstract
CHECK_VIEWS = CHECK_VIEWS_LEF=$(or $(4),$(VIEWS)/$(DESIGN).lef) CHECK_VIEWS_FLAT=$(VIEW_CHECKS) CHECK_VIEWS_WORK=$(1) \
              CHECK_VIEWS_LIBS="$(foreach corner,$(VIEW_CORNERS),$(corner) $(if $(filter $(corner),$(2)),$(3),$(VIEWS)/$(DESIGN)_$(corner).lib))" \
              $(OPENROAD) scripts/check_views.tcl

check-views: $(VIEW_FILES) $(VIEW_LAYOUT)/$(DESIGN).gds $(VIEW_CORNERS:%=$(VIEW_CHECKS)/flat_%.txt) \
             scripts/check_views.tcl scripts/port_groups.tcl scripts/check_withdrawn.py
	$(PYTHON) scripts/check_withdrawn.py --netlist $(VIEWS)/$(DESIGN).v --gds $(VIEW_LAYOUT)/$(DESIGN).gds \
	  --lef $(VIEWS)/$(DESIGN).lef $(addprefix --liberty ,$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib))
	$(call CHECK_VIEWS,$(VIEW_CHECKS))

# The check must fail on the SS abstract without the arc from clk to line_ready,
# and on the SS abstract with btb_ready's hold 3 ps worse, each on that group
# alone, and on a LEF abstract with its supply pins and blockages wrong.
test-check-views: $(VIEW_FILES) $(VIEW_CORNERS:%=$(VIEW_CHECKS)/flat_%.txt) scripts/check_views.tcl \
                  tests/cases/liberty_groups.tcl tests/cases/drop_arc.tcl tests/cases/ready_hold.tcl tests/cases/open_lef.tcl
	@mkdir -p $(VIEW_CHECKS)/tests $(VIEW_CHECKS)/tests/ready $(VIEW_CHECKS)/tests/open
	CASE_INPUT_LIB=$(VIEWS)/$(DESIGN)_ss.lib CASE_OUTPUT_LIB=$(VIEW_CHECKS)/tests/$(DESIGN)_ss_no_arc.lib \
	  $(OPENROAD) tests/cases/drop_arc.tcl > $(VIEW_CHECKS)/tests/drop_arc.log 2>&1
	@if $(call CHECK_VIEWS,$(VIEW_CHECKS)/tests,ss,$(VIEW_CHECKS)/tests/$(DESIGN)_ss_no_arc.lib) \
	    > $(VIEW_CHECKS)/tests/check_no_arc.log 2>&1; then \
	  echo "check_views passed an abstract without the arc to line_ready"; exit 1; \
	fi
	@grep -E '^ss +line_ready +[0-9.]+ +untimed +- +[0-9.]+ +untimed +- +FAIL$$' $(VIEW_CHECKS)/tests/check_no_arc.log
	@test "$$(grep -c ' FAIL$$' $(VIEW_CHECKS)/tests/check_no_arc.log)" = 1
	@grep -q '^check_views: FAIL (line_ready at ss)$$' $(VIEW_CHECKS)/tests/check_no_arc.log
	CASE_INPUT_LIB=$(VIEWS)/$(DESIGN)_ss.lib CASE_OUTPUT_LIB=$(VIEW_CHECKS)/tests/$(DESIGN)_ss_ready_hold.lib \
	  $(OPENROAD) tests/cases/ready_hold.tcl > $(VIEW_CHECKS)/tests/ready_hold.log 2>&1
	@if $(call CHECK_VIEWS,$(VIEW_CHECKS)/tests/ready,ss,$(VIEW_CHECKS)/tests/$(DESIGN)_ss_ready_hold.lib) \
	    > $(VIEW_CHECKS)/tests/check_ready_hold.log 2>&1; then \
	  echo "check_views passed an abstract with btb_ready's hold 3 ps worse"; exit 1; \
	fi
	@grep -E '^ss +btb_ready +[0-9.]+ +[0-9.]+ +[-+][0-9.]+ +[0-9.]+ +[0-9.]+ +-[0-9.]+ +FAIL$$' \
	  $(VIEW_CHECKS)/tests/check_ready_hold.log
	@test "$$(grep -c ' FAIL$$' $(VIEW_CHECKS)/tests/check_ready_hold.log)" = 1
	@grep -q '^check_views: FAIL (btb_ready at ss)$$' $(VIEW_CHECKS)/tests/check_ready_hold.log
	CASE_INPUT_LEF=$(VIEWS)/$(DESIGN).lef CASE_OUTPUT_LEF=$(VIEW_CHECKS)/tests/$(DESIGN)_open.lef \
	  $(OPENROAD) tests/cases/open_lef.tcl > $(VIEW_CHECKS)/tests/open_lef.log 2>&1
	@if $(call CHECK_VIEWS,$(VIEW_CHECKS)/tests/open,,,$(VIEW_CHECKS)/tests/$(DESIGN)_open.lef) \
	    > $(VIEW_CHECKS)/tests/check_open_lef.log 2>&1; then \
	  echo "check_views passed a LEF with VSS on M8 and M3 open"; exit 1; \
	fi
	@grep -E '^FAIL supply_pins ' $(VIEW_CHECKS)/tests/check_open_lef.log
	@grep -E '^FAIL blockages ' $(VIEW_CHECKS)/tests/check_open_lef.log
	@echo "check_views fails on the abstract without the arc to line_ready, on btb_ready's raised hold and on the open LEF, as it must"

# ------------------------------------------------------------------------------
# Power sources for the IR check
# ------------------------------------------------------------------------------

signoff/cpf_sources.toml: $(BUILD)/3_pdn.odb flow/bumps.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	BUMPS_OUT=$@ $(PNR) flow/bumps.tcl > $(LOGS)/bumps.log 2>&1 || { tail -n 20 $(LOGS)/bumps.log; exit 1; }

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: synth floorplan pdn scan place cts route eco gds picture views sources hold-report spare-report ci-flow \
        check-floorplan test-check-floorplan check-views test-check-views

synth:     $(SYNTH_NETLIST)
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/4_scan.odb
place:     $(BUILD)/5_place.odb
cts:       $(BUILD)/6_cts.odb
route:     $(BUILD)/7_route.odb
eco:       $(BUILD)/8_eco.odb
gds:       $(BUILD)/$(DESIGN).gds
picture:   $(BUILD)/$(DESIGN).png
sources:   signoff/cpf_sources.toml
views:     $(VIEW_FILES) $(VIEW_LAYOUT)/$(DESIGN).gds

# Synthesis through placement, with the stage's own checks on constraints,
# macros and supplies, then the floorplan and scan targets, and the proof
# that the floorplan check fails on a turned bank.
ci-flow: place test-check-floorplan
	$(MAKE) check-floorplan FLOORPLAN_LISTED_OK=1

# The placed layout checked is FLOORPLAN_PLACED, and the revised layout's DEF
# may stand in for the placement.
FLOORPLAN_DEF     ?= $(BUILD)/2_floorplan.def
FLOORPLAN_PLACED  ?= $(BUILD)/5_place.def
FLOORPLAN_REVISED ?= 0
FLOORPLAN_PENDING ?= signoff/pending
FLOORPLAN_LOG     ?= $(BUILD)/reports/check_floorplan.log

# With FLOORPLAN_LISTED_OK=1, as CI runs it, a failure passes as open when
# every failed rule is listed in the open items as cpf-own:floorplan:RULE.
# The sign-off steps take the check as it is.
check-floorplan: $(FLOORPLAN_DEF) $(FLOORPLAN_PLACED) scripts/check_floorplan.tcl $(FLOW_COMMON)
	@mkdir -p $(dir $(FLOORPLAN_LOG))
	@status=0; CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF) CHECK_PLACED_DEF=$(FLOORPLAN_PLACED) CHECK_REVISED=$(FLOORPLAN_REVISED) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOORPLAN_LOG) 2>&1 || status=$$?; \
	  cat $(FLOORPLAN_LOG); \
	  if [ $$status -ne 0 ] && [ "$(FLOORPLAN_LISTED_OK)" = 1 ]; then \
	    missed=$$(awk '/^FAIL/ {print $$2}' $(FLOORPLAN_LOG) | sort -u); \
	    test -n "$$missed" || { echo "check-floorplan: FAIL with no failed rule named"; exit 1; }; \
	    for rule in $$missed; do \
	      grep -q "^cpf-own:floorplan:$$rule " $(FLOORPLAN_PENDING) \
	        || { echo "check-floorplan: FAIL, $$rule is not listed in $(FLOORPLAN_PENDING)"; exit 1; }; \
	    done; \
	    echo "check-floorplan: OPEN, listed in $(FLOORPLAN_PENDING):" $$missed; exit 0; \
	  fi; \
	  exit $$status

# The check must fail on the turned bank, on a CGT block pressed east, on a
# floorplan over its utilization and on a placement without one spare
# cluster, each for its reason.
test-check-floorplan: $(BUILD)/2_floorplan.def $(BUILD)/5_place.def scripts/check_floorplan.tcl tests/cases/turned_bank.tcl \
                      tests/cases/east_cgt.tcl tests/cases/crowded_floorplan.tcl tests/cases/missing_cluster.tcl
	@mkdir -p $(BUILD)/tests
	CASE_INPUT_DEF=$(BUILD)/5_place.def CASE_OUTPUT_DEF=$(BUILD)/tests/turned_bank.def \
	  $(OPENROAD) tests/cases/turned_bank.tcl > $(BUILD)/tests/turned_bank.log 2>&1
	@if CHECK_FLOORPLAN_DEF=$(BUILD)/2_floorplan.def CHECK_PLACED_DEF=$(BUILD)/tests/turned_bank.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/tests/check_turned_bank.log 2>&1; then \
	  echo "check_floorplan passed a turned bank"; exit 1; \
	fi
	@grep -E '^FAIL cgt_(orientation|pins)' $(BUILD)/tests/check_turned_bank.log
	@grep -q 'floorplan check failed' $(BUILD)/tests/check_turned_bank.log
	CASE_INPUT_DEF=$(BUILD)/5_place.def CASE_OUTPUT_DEF=$(BUILD)/tests/east_cgt.def \
	  $(OPENROAD) tests/cases/east_cgt.tcl > $(BUILD)/tests/east_cgt.log 2>&1
	@if CHECK_FLOORPLAN_DEF=$(BUILD)/2_floorplan.def CHECK_PLACED_DEF=$(BUILD)/tests/east_cgt.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/tests/check_east_cgt.log 2>&1; then \
	  echo "check_floorplan passed a CGT block pressed east"; exit 1; \
	fi
	@grep -E '^FAIL strip_density +east' $(BUILD)/tests/check_east_cgt.log
	CASE_INPUT_DEF=$(BUILD)/2_floorplan.def CASE_OUTPUT_DEF=$(BUILD)/tests/crowded_floorplan.def \
	  $(OPENROAD) tests/cases/crowded_floorplan.tcl > $(BUILD)/tests/crowded_floorplan.log 2>&1
	@if CHECK_FLOORPLAN_DEF=$(BUILD)/tests/crowded_floorplan.def CHECK_PLACED_DEF=$(BUILD)/5_place.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/tests/check_crowded_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a crowded floorplan"; exit 1; \
	fi
	@grep -E '^FAIL utilization' $(BUILD)/tests/check_crowded_floorplan.log
	CASE_INPUT_DEF=$(BUILD)/5_place.def CASE_OUTPUT_DEF=$(BUILD)/tests/missing_cluster.def \
	  $(OPENROAD) tests/cases/missing_cluster.tcl > $(BUILD)/tests/missing_cluster.log 2>&1
	@if CHECK_FLOORPLAN_DEF=$(BUILD)/2_floorplan.def CHECK_PLACED_DEF=$(BUILD)/tests/missing_cluster.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/tests/check_missing_cluster.log 2>&1; then \
	  echo "check_floorplan passed a placement without one spare cluster"; exit 1; \
	fi
	@grep -E '^FAIL spare_reach' $(BUILD)/tests/check_missing_cluster.log
	@echo "check_floorplan fails on the turned bank, the CGT block pressed east, the crowded floorplan" \
	  "and the missing spare cluster, as it must"
	@echo "cpf-own:floorplan:aspect  a row for another rule" > $(BUILD)/tests/pending_other
	@if $(MAKE) --no-print-directory check-floorplan FLOORPLAN_LISTED_OK=1 FLOORPLAN_DEF=$(BUILD)/tests/crowded_floorplan.def \
	    FLOORPLAN_PENDING=$(BUILD)/tests/pending_other FLOORPLAN_LOG=$(BUILD)/tests/open_crowded.log \
	    > $(BUILD)/tests/open_crowded_other.log 2>&1; then \
	  echo "check-floorplan passed a crowded floorplan whose rule is not listed"; exit 1; \
	fi
	@grep -q 'utilization is not listed' $(BUILD)/tests/open_crowded_other.log
	@echo "cpf-own:floorplan:utilization  a row for the rule" > $(BUILD)/tests/pending_listed
	@$(MAKE) --no-print-directory check-floorplan FLOORPLAN_LISTED_OK=1 FLOORPLAN_DEF=$(BUILD)/tests/crowded_floorplan.def \
	    FLOORPLAN_PENDING=$(BUILD)/tests/pending_listed FLOORPLAN_LOG=$(BUILD)/tests/open_crowded.log \
	    > $(BUILD)/tests/open_crowded_listed.log 2>&1
	@grep -q '^check-floorplan: OPEN' $(BUILD)/tests/open_crowded_listed.log
	@echo "check-floorplan passes a listed miss as open only while its rule is listed, as it must"

# ------------------------------------------------------------------------------
# Timing study at another core period
# ------------------------------------------------------------------------------

# The constraints are copied with the func period set to STUDY_PERIOD_PS.
# Every crossing bound in func is one core period and follows it. Every other
# constraint stays as released.
STUDY           := build/study
STUDY_PERIOD_PS ?= 1111
STUDY_SDC       := $(STUDY)/sdc_$(STUDY_PERIOD_PS)

$(STUDY_SDC)/func.sdc $(STUDY_SDC)/shift.sdc $(STUDY_SDC)/capture.sdc $(STUDY_SDC)/cpf.sdc &: $(CONSTRAINTS)
	mkdir -p $(STUDY_SDC)
	cp $(CONSTRAINTS) $(STUDY_SDC)/
	sed -i -e 's|^\( *set clk_period\) \[expr {10000.0 / 9}\]$$|\1 $(STUDY_PERIOD_PS)|' $(STUDY_SDC)/cpf.sdc
	test "$$(grep -c '^ *set clk_period $(STUDY_PERIOD_PS)$$' $(STUDY_SDC)/cpf.sdc)" = 1
	test "$$(grep -c '^ *set_max_delay ' $(STUDY_SDC)/cpf.sdc)" = \
	     "$$(grep -c '^ *set_max_delay $$clk_period ' $(STUDY_SDC)/cpf.sdc)"

# A saved layout STUDY_LAYOUT/STUDY_STAGE.def is timed at SS in func and
# capture with the constraints in STUDY_CONSTRAINTS, which for a trial layout
# is the trial's copy. STUDY_PARASITICS is extract, placement or a SPEF file.
# The router's own extraction read release 1.4 13.6 ps worse than sign-off,
# so the layout is extracted in OpenROAD as sign-off extracts it, and the SPEF
# serves every period. A layout before its clock tree takes STUDY_CLOCK_TREE=0.
STUDY_LAYOUT      ?= $(BUILD)
STUDY_STAGE       ?= 8_eco
STUDY_PARASITICS  ?= extract
STUDY_CLOCK_TREE  ?= 1
STUDY_CONSTRAINTS ?= $(STUDY_SDC)
STUDY_NAME        := $(STUDY)/$(notdir $(STUDY_LAYOUT))_$(STUDY_STAGE)
STUDY_REPORT      := $(STUDY_NAME)_$(STUDY_PERIOD_PS)
STUDY_WIRES       := $(if $(filter extract,$(STUDY_PARASITICS)),$(STUDY_NAME).spef,$(STUDY_PARASITICS))

$(STUDY_NAME).spef: $(STUDY_LAYOUT)/$(STUDY_STAGE).def flow/study_extract.tcl $(FLOW_COMMON)
	@mkdir -p $(STUDY)
	BUILD_DIR=$(STUDY) STUDY_DEF=$< STUDY_SPEF=$@ $(OPENROAD) flow/study_extract.tcl > $(STUDY_NAME)_extract.log 2>&1 \
	  || { tail -n 20 $(STUDY_NAME)_extract.log; exit 1; }

.PHONY: timing-study study-sources trial-layout
study-sources: $(STUDY_SDC)/func.sdc

timing-study: $(STUDY_CONSTRAINTS)/func.sdc $(STUDY_LAYOUT)/$(STUDY_STAGE).def $(filter %.spef,$(STUDY_WIRES)) \
              flow/timing_study.tcl flow/study.tcl flow/paths.tcl $(FLOW_COMMON)
	@mkdir -p $(STUDY_REPORT)
	BUILD_DIR=$(STUDY_REPORT) SDC_FUNC=$(STUDY_CONSTRAINTS)/func.sdc SDC_CAPTURE=$(STUDY_CONSTRAINTS)/capture.sdc \
	  STUDY_DEF=$(STUDY_LAYOUT)/$(STUDY_STAGE).def STUDY_PERIOD_PS=$(STUDY_PERIOD_PS) \
	  STUDY_PARASITICS=$(STUDY_WIRES) STUDY_CLOCK_TREE=$(STUDY_CLOCK_TREE) \
	  $(PNR) flow/timing_study.tcl > $(STUDY_REPORT)/timing_study.log 2>&1 \
	  || { tail -n 20 $(STUDY_REPORT)/timing_study.log; exit 1; }
	@sed -n '/^1\. /,/^2\. /p' $(STUDY_REPORT)/timing_study.rpt | head -n -1

# Trial layout at the study period, on the released floorplan script,
# through the clock tree and global route. The stages run in their own build
# folder with the study's constraints.
TRIAL     := $(STUDY)/trial_$(STUDY_PERIOD_PS)
TRIAL_ENV := BUILD=$(TRIAL) SYNTH_DIR=$(TRIAL)/synth SYNTH_SDC=$(STUDY_SDC)/func.sdc \
             SDC_FUNC=$(STUDY_SDC)/func.sdc SDC_SHIFT=$(STUDY_SDC)/shift.sdc SDC_CAPTURE=$(STUDY_SDC)/capture.sdc

$(STAMPS)/7_global_route: $(STAMPS)/6_cts flow/global_route.tcl flow/study.tcl flow/paths.tcl $(FLOW_COMMON) \
                          $(CONSTRAINTS) stamp-always
	$(sum_inputs)
$(BUILD)/7_global_route.odb $(BUILD)/7_global_route.def &: $(STAMPS)/7_global_route | $(BUILD)/6_cts.odb
	$(call run_stage,7_global_route,global_route)

trial-layout: $(STUDY_SDC)/func.sdc
	$(MAKE) $(TRIAL)/7_global_route.odb $(TRIAL_ENV)

# ------------------------------------------------------------------------------
# Bench, project checks and continuous integration
# ------------------------------------------------------------------------------

-include tools/bench.mk
include scripts/checks.mk

CI_OUT := build/ci

.PHONY: ci ci-function ci-early checks-synth
ci-function:
	signoff run signoff/cpf.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# Constraints and taps of the placed design, in every mode and corner
ci-early: $(BUILD)/5_place.def
	signoff run signoff/cpf.toml --early $(BUILD)/5_place.def --out $(CI_OUT)/early

checks-synth: $(SYNTH_NETLIST) $(BUILD)/4_scan.v $(BUILD)/5_place.v check-macro-list
	$(PYTHON) scripts/check_withdrawn.py --netlist $(SYNTH_NETLIST) --netlist $(BUILD)/4_scan.v --netlist $(BUILD)/5_place.v
	$(PYTHON) scripts/check_vt.py $(SYNTH_NETLIST)

ci: ci-function bench-alone bench-slow ci-flow equivalence ci-early checks-synth test-checks
