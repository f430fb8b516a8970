# RELEASE 1.1 LAYOUT
# The functional ECO on the routed 1.0 database: the patched copy is synthesized, given the
# released registers' cells and scan wiring, and taken into the database, whose new cells are
# placed around the held ones and routed incrementally. Results go to build/eco1/flow.
ECO1_FLOW    := $(ECO1_DIR)/flow
ECO1_REPORTS := $(ECO1_FLOW)/reports
ECO1_SYNTH   := $(ECO1_FLOW)/synth
ECO1_RTL     := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
ECO1_START   := $(FLOW_DIR)/final.odb
include flow/eco_settings.mk

.PHONY: eco1-synth eco1-layout eco1-frozen signoff-eco1

# SYNTHESIS
eco1-synth: $(ECO1_SYNTH)/erx.v

$(ECO1_SYNTH)/erx.v: $(ECO1_SRC)/design.json $(FUNC_SDC) tools/synth.tcl flow/settings.mk
	rm -rf $(ECO1_SYNTH) && mkdir -p $(ECO1_SYNTH) $(ECO1_REPORTS)
	$(call logged,SYNTH_DIR=$(ECO1_SYNTH) VERILOG_FILES="$(ECO1_RTL)" gatesyn tools/synth.tcl,$(ECO1_SYNTH)/synth.log)
	grep -E "FLOW-040|PROOF-001" $(ECO1_SYNTH)/synth.log
	python3 scripts/cell_mix.py $@ --slvt-max $(SLVT_MAX_PERCENT) | tee $(ECO1_SYNTH)/cell_mix.rpt

# The synthesized netlist with the released registers' cells, scan enables, scan inputs and
# scan outputs; new registers are appended to a chain of their own clock.
$(ECO1_FLOW)/eco_netlist.v: $(ECO1_SYNTH)/erx.v $(FLOW_DIR)/final.v scripts/eco_scan_netlist.py scripts/eco_netlist.py
	mkdir -p $(ECO1_REPORTS)
	python3 scripts/eco_scan_netlist.py --synth $< --layout $(FLOW_DIR)/final.v --liberty $(CORNER_LIBS) \
	    --report $(ECO1_REPORTS)/eco_netlist.rpt -o $@

# ECO
$(ECO1_FLOW)/route.odb: $(ECO1_FLOW)/eco_netlist.v $(ECO1_START) flow/eco.tcl flow/eco_settings.mk tools/eco_hooks.tcl $(LAYOUT_COMMON)
	$(call logged,NUM_CORES=$(LAYOUT_CORES) RESULTS_DIR=$(ECO1_FLOW) REPORTS_DIR=$(ECO1_REPORTS) \
	    ECO_START=$(ECO1_START) ECO_NETLIST=$< ECO_HOOKS=tools/eco_hooks.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_LINK_HOLD_MARGIN=$(ECO_LINK_HOLD_MARGIN) ECO_HOLD_CELL=$(ECO_HOLD_CELL) \
	    laypnr -exit flow/eco.tcl,$(ECO1_FLOW)/eco.log)
	grep -E "^eco:|ECO-00|antenna violations" $(ECO1_FLOW)/eco.log

# FINAL, GDS, PICTURE, EXTRACTION: the 1.0 stage scripts on the ECO's folder
$(ECO1_FLOW)/final.def: $(ECO1_FLOW)/route.odb flow/final.tcl $(LAYOUT_COMMON)
	$(call logged,NUM_CORES=$(LAYOUT_CORES) RESULTS_DIR=$(ECO1_FLOW) REPORTS_DIR=$(ECO1_REPORTS) \
	    laypnr -exit flow/final.tcl,$(ECO1_FLOW)/final.log)
	grep -E "DRT-9903|antenna violations" $(ECO1_FLOW)/final.log
	python3 scripts/cell_mix.py $(ECO1_FLOW)/final.v --slvt-max $(SLVT_MAX_PERCENT) | tee $(ECO1_REPORTS)/final_cell_mix.rpt

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.def scripts/merge_gds.py
	$(call logged,klayout -zz -r scripts/merge_gds.py -rd def_file=$< -rd out=$@ \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS)" -rd gds="$(LAYOUT_GDS)" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)',$(ECO1_FLOW)/gds.log)
	tail -n 1 $(ECO1_FLOW)/gds.log

$(ECO1_FLOW)/final.png: $(ECO1_FLOW)/final.def flow/final_picture.tcl
	RESULTS_DIR=$(ECO1_FLOW) QT_QPA_PLATFORM=offscreen openroad -exit flow/final_picture.tcl \
	    > $(ECO1_FLOW)/final_picture.log 2>&1 || { tail -n 20 $(ECO1_FLOW)/final_picture.log; exit 1; }

$(ECO1_FLOW)/rcx.spef: $(ECO1_FLOW)/final.def flow/extract.tcl flow/read.tcl
	$(call logged,NUM_CORES=$(LAYOUT_CORES) EXTRACT_DEF=$< EXTRACT_SPEF=$@ openroad -exit flow/extract.tcl,$(ECO1_FLOW)/extract.log)

eco1-layout: $(ECO1_FLOW)/final.gds $(ECO1_FLOW)/final.png $(ECO1_FLOW)/rcx.spef

# SIGN-OFF
# The ECO's views, its frozen exceptions against the committed list, the sign-off run of
# erx_eco1, then the own checks on the ECO layout and the hand-off checks of its views.
ECO1_CHECKS := CHECKS_DIR=$(ECO1_DIR)/checks FINAL_DEF=$(ECO1_FLOW)/final.def FINAL_NETLIST=$(ECO1_FLOW)/final.v \
               SIGNOFF_SPEF=build/signoff/erx_eco1/parasitics FLOW_SPEF=$(ECO1_FLOW)/final.spef \
               ALIGN_BENCH_DIR=$(ECO1_SRC)/tb
ECO1_HANDOFF := HANDOFF_FROM=$(ECO1_FLOW) HANDOFF_DIR=$(ECO1_DIR)/handoff

eco1-frozen: $(ECO1_FLOW)/route.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --changes $(ECO1_REPORTS)/eco_changes.tsv --config signoff/erx_eco1.toml

signoff-eco1: eco1-layout
	status=0; \
	make --no-print-directory handoff-views $(ECO1_HANDOFF) || status=1; \
	make --no-print-directory eco1-frozen || status=1; \
	signoff run signoff/erx_eco1.toml -j $(SIGNOFF_JOBS) --out build/signoff/erx_eco1 $(SIGNOFF_ARGS) || status=1; \
	make --no-print-directory own-checks $(ECO1_CHECKS) || status=1; \
	make --no-print-directory handoff-checks $(ECO1_HANDOFF) || status=1; \
	exit $$status
