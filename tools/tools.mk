FLOW_HOME ?= /opt/orfs/flow
include flow/settings.mk

NUM_CORES      ?= 4
FLOW_DIR       ?= build/flow
SYNTH_DIR      := $(FLOW_DIR)/synth
FLOW_REPORTS   := $(FLOW_DIR)/reports
EQ_DIR         := $(FLOW_DIR)/eq
SIGNOFF_CONFIG ?= signoff/erx.toml
FUNC_SDC       := constraints/erx_func.sdc
RTL_FILES      ?= rtl/erx_pkg.sv $(filter-out rtl/erx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CORNER_LIBS         = $(foreach vt,$(ASAP7_USE_VT), \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(LIB_CORNER)_nldm_211120.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(LIB_CORNER)_nldm_220122.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(LIB_CORNER)_nldm_211120.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(LIB_CORNER)_nldm_211120.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(LIB_CORNER)_nldm_220123.lib) \
                  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export NUM_CORES
export RESULTS_DIR   = $(FLOW_DIR)
export REPORTS_DIR   = $(FLOW_REPORTS)
export SYNTH_DIR
export SDC_FILE      = $(FUNC_SDC)
export SYNTH_NETLIST = $(SYNTH_DIR)/erx.v
export VERILOG_FILES = $(RTL_FILES)
export MACROS        = $(MACRO_NAMES)
export EQ_DIR

FLOOR_SCRIPTS := flow/read.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl
PLACE_SCRIPTS := flow/read.tcl flow/place.tcl flow/scan.tcl

# Runs a command into a log; on failure shows the log's end and fails.
define logged
	$(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "failed: see $(2)"; exit 1; }
endef

.PHONY: synth floorplan place place-picture check-floorplan eqcheck ci-flow early

# SYNTHESIS
synth: $(SYNTH_DIR)/erx.v

$(SYNTH_DIR)/erx.v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl flow/settings.mk
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call logged,gatesyn tools/synth.tcl,$(SYNTH_DIR)/synth.log)
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	python3 scripts/cell_mix.py $@ --slvt-max $(SLVT_MAX_PERCENT) | tee $(SYNTH_DIR)/cell_mix.rpt

# FLOORPLAN: outline, pins, macros, taps, power grid, scan flops
floorplan: $(FLOW_DIR)/floorplan.odb

$(FLOW_DIR)/floorplan.odb: $(SYNTH_DIR)/erx.v $(FUNC_SDC) $(FLOOR_SCRIPTS) flow/settings.mk
	mkdir -p $(FLOW_REPORTS)
	$(call logged,laypnr -exit flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)
	cat $(FLOW_DIR)/core.rpt

# PLACEMENT: global placement, scan stitching, placed timing
place: $(FLOW_DIR)/place.odb

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/floorplan.odb $(PLACE_SCRIPTS) flow/settings.mk
	$(call logged,laypnr -exit flow/place.tcl,$(FLOW_DIR)/place.log)
	python3 scripts/cell_mix.py $(FLOW_DIR)/place.v --slvt-max $(SLVT_MAX_PERCENT) | tee $(FLOW_REPORTS)/place_cell_mix.rpt
	python3 scripts/timing_summary.py --paths $(FLOW_REPORTS)/place_paths.rpt \
	    --endpoints $(FLOW_REPORTS)/place_endpoints.rpt --groups $(FLOW_REPORTS)/place_groups.rpt \
	    | tee $(FLOW_REPORTS)/place_timing.rpt

place-picture: $(FLOW_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/picture.log; exit 1; }

check-floorplan: $(FLOW_DIR)/place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/place.def --settings flow/settings.mk

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level down. The scan outputs come off both designs, and
# the scan enable is held low.
eqcheck: $(FLOW_DIR)/place.odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call logged,gatesyn ref --top erx $(addprefix --lib ,$(CORNER_LIBS)) --remove-port scan_out \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES),$(EQ_DIR)/ref.log)
	$(call logged,laypnr -exit tools/eq_netlist.tcl,$(EQ_DIR)/netlist.log)
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's#@LIBS@#$(subst $(space),$(comma) ,$(strip $(CORNER_LIBS)))#' \
	    -e 's#@THREADS@#$(NUM_CORES)#' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -n 20 eqcheck.log; exit $$status

# SIGN-OFF BEFORE ROUTING
early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(FLOW_DIR)/place.def --out $(FLOW_DIR)/early

ci-flow: synth floorplan place check-floorplan eqcheck

space := $(subst ,, )
comma := ,
