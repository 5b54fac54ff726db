# ==============================================================================
# tools.mk: tool commands, synthesis and equivalence rules
# ==============================================================================

THREADS     ?= 8
DESIGN_JSON ?= design.json
PYTHON      ?= python3
GDS_PYTHON  ?= $(PYTHON_EXE)

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

GATESYN = gatesyn
PNR     = laypnr -threads $(THREADS) -no_init -no_splash -exit
SIM     = poppy sim
EQCHECK = eqcheck

# Options of the tree builder beyond OpenROAD's, for the clock tree stage
export CTS_HOOK := tools/cts_hook.tcl

# Timer settings of the router for the timing abstracts
export VIEWS_HOOK := tools/views_hook.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR     ?= build/cpf/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/cpf.v

# Only the RTL of design.json under rtl/ is synthesized, never a
# simulation model of a cell
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("$(DESIGN_JSON)"))["files"] if f.startswith("rtl/") or "/rtl/" in f))' 2>/dev/null)

# The functional constraints set the period. A study gives a changed copy,
# with its cpf.sdc beside it.
SYNTH_SDC ?= constraints/func.sdc

SYNTH_INPUTS = tools/synth.tcl $(dir $(SYNTH_SDC))cpf.sdc $(SYNTH_SDC) /opt/signoff/sdc.tcl \
               $(DESIGN_JSON) $(RTL_FILES)

# The netlist is rebuilt when the content of an input changes, not its date
$(SYNTH_DIR)/inputs.sha256: tools-always
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 scripts/cell_count.py scripts/cells.py
	@test -n "$(RTL_FILES)" || { echo "tools.mk: no RTL files in $(DESIGN_JSON)"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $@
	THREADS=$(THREADS) SYNTH_SDC=$(SYNTH_SDC) $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log
	$(PYTHON) scripts/cell_count.py $@ > $(SYNTH_DIR)/cells_by_unit.txt || { rm -f $@; exit 1; }
	cat $(SYNTH_DIR)/cells_by_unit.txt

.PHONY: tools-always
tools-always:

# ------------------------------------------------------------------------------
# Equivalence of the CI flow's last netlist with the RTL
# ------------------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below
EQCHECK_NETLIST ?= build/cpf/5_place.v
EQCHECK_DIR     := $(shell readlink -f build)/cpf/eqcheck

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS  = $(foreach vt,LVT RVT SLVT, \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeregfile_128x64,$(ASAP7_LIB_DIR)/$(macro).lib)

.PHONY: eqcheck
eqcheck: $(SYNTH_NETLIST) $(EQCHECK_NETLIST) tools/eqcheck.yaml tools/drop_ports.py
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top cpf $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	    --findings $(EQCHECK_DIR)/in/ref.found -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) \
	    > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -n 20 $(EQCHECK_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/drop_ports.py scan_out $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	libs=$$(printf "'%s', " $(EQCHECK_LIBS)); \
	    sed -e "s|@LIBS@|[$${libs%, }]|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && if $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; then status=0; else status=$$?; fi; \
	    tail -n 3 eqcheck.out; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved equivalent"; exit 1; fi

# The name that the Makefile and CI use for the proof
.PHONY: equivalence
equivalence: eqcheck
