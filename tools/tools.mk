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

# The four-state simulator for scripts/xcheck_reset.sh.
export FOUR_STATE_SIM = poppy sim

FLOOR_SCRIPTS := flow/read.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl
PLACE_SCRIPTS := flow/read.tcl flow/place.tcl flow/scan.tcl

# Runs a command into a log; on failure shows the log's end and fails.
define logged
	$(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "failed: see $(2)"; exit 1; }
endef

.PHONY: synth floorplan place place-picture check-floorplan eqcheck ci-flow early extract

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
# The placed netlist against the synthesized one, which the checker proves in about a minute.
# Against the RTL it gave no answer on the release 1.3 RTL (README.rst, Notes), so CI checks
# the RTL against the synthesized netlist with the sign-off command's rtl check. The checker
# refuses paths through links and inputs in its own folder, so it runs in the real folder
# with its inputs one level down. The scan outputs come off both designs, and the scan
# enable is held low.
eqcheck: $(FLOW_DIR)/place.odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call logged,laypnr -exit tools/eq_synth_netlist.tcl,$(EQ_DIR)/synth_netlist.log)
	$(call logged,laypnr -exit tools/eq_netlist.tcl,$(EQ_DIR)/netlist.log)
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

# LAYOUT AFTER PLACEMENT
# Clock trees, routing and the final views run eight threads each, pinned so that a run repeats.
LAYOUT_CORES  ?= 8
SIGNOFF_JOBS  ?= 8
# Make targets of the project's own sign-off scripts, run after the sign-off command.
OWN_CHECKS    ?=
# Options of the sign-off run, such as --record after a change that moves its figures.
SIGNOFF_ARGS  ?=
LAYOUT_COMMON := flow/read.tcl flow/corners.tcl flow/settings.mk $(FUNC_SDC)
LAYOUT_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
LAYOUT_GDS    := $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# laypnr's tree builder copies the core clock mux into the tree unless told not to; the plan
# keeps one mux at the root.
export CTS_ARGS = -no_gate_clones

# Timing summary of a stage's reports.
define stage_timing
	python3 scripts/timing_summary.py --paths $(FLOW_REPORTS)/$(1)_paths.rpt \
	    --endpoints $(FLOW_REPORTS)/$(1)_endpoints.rpt --groups $(FLOW_REPORTS)/$(1)_groups.rpt \
	    | tee $(FLOW_REPORTS)/$(1)_timing.rpt
	cat $(FLOW_REPORTS)/$(1)_arrivals.rpt
endef

.PHONY: cts groute route final gds final-picture signoff

# CLOCK TREES: trees, macro clock pins, timing repair
cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb flow/cts.tcl $(LAYOUT_COMMON)
	$(call logged,NUM_CORES=$(LAYOUT_CORES) laypnr -exit flow/cts.tcl,$(FLOW_DIR)/cts.log)
	$(call stage_timing,cts)

# GLOBAL ROUTE: routes, repair on routed estimates
groute: $(FLOW_DIR)/groute.odb

$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/cts.odb flow/groute.tcl $(LAYOUT_COMMON)
	$(call logged,NUM_CORES=$(LAYOUT_CORES) laypnr -exit flow/groute.tcl,$(FLOW_DIR)/groute.log)
	$(call stage_timing,groute)

# DETAILED ROUTE
route: $(FLOW_DIR)/route.odb

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/groute.odb flow/route.tcl $(LAYOUT_COMMON)
	$(call logged,NUM_CORES=$(LAYOUT_CORES) laypnr -exit flow/route.tcl,$(FLOW_DIR)/route.log)
	grep -E "DRT-0199" $(FLOW_DIR)/route.log | tail -n 1

# FINAL: fill, router and antenna checks, DEF, netlist, extracted timing at both corners
final: $(FLOW_DIR)/final.def

$(FLOW_DIR)/final.def: $(FLOW_DIR)/route.odb flow/final.tcl $(LAYOUT_COMMON)
	$(call logged,NUM_CORES=$(LAYOUT_CORES) laypnr -exit flow/final.tcl,$(FLOW_DIR)/final.log)
	grep -E "DRT-9903|antenna violations" $(FLOW_DIR)/final.log
	python3 scripts/cell_mix.py $(FLOW_DIR)/final.v --slvt-max $(SLVT_MAX_PERCENT) | tee $(FLOW_REPORTS)/final_cell_mix.rpt
	$(call stage_timing,final)

final-picture: $(FLOW_DIR)/final.png

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit flow/final_picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/final_picture.log; exit 1; }

# GDS: the cells' layouts merged with the routed DEF
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/merge_gds.py
	$(call logged,klayout -zz -r scripts/merge_gds.py -rd def_file=$< -rd out=$@ \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS)" -rd gds="$(LAYOUT_GDS)" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)',$(FLOW_DIR)/gds.log)
	tail -n 1 $(FLOW_DIR)/gds.log

# EXTRACTION FOR THE HAND-OFF
# The router's own extraction (final.spef) takes no via resistance and guesses the wires'
# resistance, and its capacitance was 8% above that of the platform's rules; the hand-off
# views take the open extractor's, which uses the platform's rules.
extract: $(FLOW_DIR)/rcx.spef

$(FLOW_DIR)/rcx.spef: $(FLOW_DIR)/final.def flow/extract.tcl flow/read.tcl
	$(call logged,NUM_CORES=$(LAYOUT_CORES) EXTRACT_DEF=$< EXTRACT_SPEF=$@ openroad -exit flow/extract.tcl,$(FLOW_DIR)/extract.log)

# SIGN-OFF
# The layout to GDS, then its hold recovery stage, then the sign-off run of the final layout
# with the own checks (tools/eco2.mk, signoff-run).
signoff:
	$(MAKE) --no-print-directory $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png $(FLOW_DIR)/rcx.spef eco2-layout
	$(MAKE) --no-print-directory signoff-run

# SIMULATOR FOR THE OWN NETLIST CHECKS
# signoff/checks.mk runs the alignment and scan shift checks with these commands, which take
# a file list (-f), a top (--top) and plusargs. Every flop starts from a random state drawn
# from the seed that the check puts in place of {seed}, because the dividers have no reset.
# The timed one applies the layout's SDF and leaves setup and hold to the timer.
NETLIST_SIM = poppy sim -nospecify --threads 1 -initreg random:{seed}
NETLIST_TIMED_SIM = poppy sim --threads 1 -initreg random:{seed} -notimingchecks
export NETLIST_SIM NETLIST_TIMED_SIM
include tools/handoff.mk
include tools/eco2.mk
