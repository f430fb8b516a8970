# RELEASE 1.2 LAYOUT
# The recovery ECO on the routed 1.1 database: the scan chains in a new order, the delay cells
# that the new links and the internal margin no longer need removed, hold repaired where an
# internal path falls under its margin. The function is release 1.1's. Results go to
# build/eco2/flow.
ECO2_DIR     := build/eco2
ECO2_FLOW    := $(ECO2_DIR)/flow
ECO2_REPORTS := $(ECO2_FLOW)/reports
ECO2_START   := $(ECO1_FLOW)/final.odb
ECO2_SPEF    := $(ECO1_FLOW)/rcx.spef
include flow/eco2_settings.mk

.PHONY: eco2-layout eco2-frozen eco2-diagnosis signoff-eco2 eco2-hold-comparison

# The final stage writes each level's netlist beside its DEF, so that a clean build can chain
# the levels in one make call.
$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.def ;
$(ECO1_FLOW)/final.v: $(ECO1_FLOW)/final.def ;

# DIAGNOSIS
# The delay cells of the 1.1 layout by the paths they serve, with the power of the 1.1
# sign-off run.
eco2-diagnosis:
	python3 scripts/hold_cells.py --def $(ECO1_FLOW)/final.def --verilog $(ECO1_FLOW)/final.v \
	    --spef-dir build/signoff/erx_eco1/parasitics --flow-spef $(ECO1_FLOW)/rcx.spef \
	    --power build/signoff/erx_eco1/power/instances.tsv --threads 4 --build-dir $(ECO2_DIR)/diagnosis \
	    > $(ECO2_DIR)/diagnosis.rpt 2>&1; status=$$?; cat $(ECO2_DIR)/diagnosis.rpt; exit $$status

# SCAN ORDER
# Clock arrivals of the 1.1 layout at FF, from its extraction with the platform's rules.
$(ECO2_FLOW)/scan_order.tsv: $(ECO1_FLOW)/final.def $(ECO2_SPEF) $(ECO1_FLOW)/final.v scripts/scan_order.py \
        scripts/scan_order.tcl scripts/timing_session.tcl scripts/timing_run.py flow/eco2_settings.mk
	mkdir -p $(ECO2_REPORTS)
	python3 scripts/scan_order.py --def $(ECO1_FLOW)/final.def --verilog $(ECO1_FLOW)/final.v \
	    --spef-dir $(ECO2_FLOW)/no-spef --flow-spef $(ECO2_SPEF) --threads 4 \
	    --margin-ps $(ECO2_HOLD_MARGIN) --weight $(ECO2_ORDER_WEIGHT) \
	    --delay-cell-um $(ECO2_ORDER_DELAY_CELL_UM) --window-um $(ECO2_ORDER_WINDOW_UM) --build-dir $(ECO2_FLOW)/scan_order \
	    -o $@ > $(ECO2_REPORTS)/scan_order.rpt 2>&1; status=$$?; cat $(ECO2_REPORTS)/scan_order.rpt; exit $$status

# ECO
# The hold work runs in a session of the fast corner alone; setup and the list of changes
# follow in a session of both corners.
$(ECO2_FLOW)/eco_hold.odb: $(ECO2_FLOW)/scan_order.tsv $(ECO2_START) $(ECO2_SPEF) flow/eco2.tcl flow/eco2_settings.mk \
        tools/eco_hooks.tcl $(LAYOUT_COMMON)
	$(call logged,NUM_CORES=$(LAYOUT_CORES) LIB_CORNER=$(FAST_LIB_CORNER) RESULTS_DIR=$(ECO2_FLOW) REPORTS_DIR=$(ECO2_REPORTS) \
	    ECO_START=$(ECO2_START) ECO_SPEF=$(ECO2_SPEF) ECO_SCAN_ORDER=$< ECO_HOOKS=tools/eco_hooks.tcl \
	    ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) ECO_PORT_HOLD_MARGIN=$(ECO2_PORT_HOLD_MARGIN) \
	    ECO_REMOVAL_GUARD=$(ECO2_REMOVAL_GUARD) ECO_HOLD_CELL=$(ECO2_HOLD_CELL) \
	    ECO_HOLD_CELL_NAMES="$(ECO2_HOLD_CELL_NAMES)" ECO_LINK_BUFFER_UM=$(ECO2_LINK_BUFFER_UM) \
	    ECO_LINK_BUFFER=$(ECO2_LINK_BUFFER) laypnr -exit flow/eco2.tcl,$(ECO2_FLOW)/eco.log)
	grep -E "^eco2?:|antenna violations" $(ECO2_FLOW)/eco.log

$(ECO2_FLOW)/route.odb: $(ECO2_FLOW)/eco_hold.odb flow/eco2_setup.tcl tools/eco_hooks.tcl $(LAYOUT_COMMON)
	$(call logged,NUM_CORES=$(LAYOUT_CORES) RESULTS_DIR=$(ECO2_FLOW) REPORTS_DIR=$(ECO2_REPORTS) ECO_HOOKS=tools/eco_hooks.tcl \
	    laypnr -exit flow/eco2_setup.tcl,$(ECO2_FLOW)/eco_setup.log)
	grep -E "^eco2?:|antenna violations" $(ECO2_FLOW)/eco_setup.log

# FINAL, GDS, PICTURE, EXTRACTION: the 1.0 stage scripts on the ECO's folder
$(ECO2_FLOW)/final.def: $(ECO2_FLOW)/route.odb flow/final.tcl $(LAYOUT_COMMON)
	$(call logged,NUM_CORES=$(LAYOUT_CORES) RESULTS_DIR=$(ECO2_FLOW) REPORTS_DIR=$(ECO2_REPORTS) \
	    laypnr -exit flow/final.tcl,$(ECO2_FLOW)/final.log)
	grep -E "DRT-9903|antenna violations" $(ECO2_FLOW)/final.log
	python3 scripts/cell_mix.py $(ECO2_FLOW)/final.v --slvt-max $(SLVT_MAX_PERCENT) | tee $(ECO2_REPORTS)/final_cell_mix.rpt

$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/final.def scripts/merge_gds.py
	$(call logged,klayout -zz -r scripts/merge_gds.py -rd def_file=$< -rd out=$@ \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS)" -rd gds="$(LAYOUT_GDS)" \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)',$(ECO2_FLOW)/gds.log)
	tail -n 1 $(ECO2_FLOW)/gds.log

$(ECO2_FLOW)/final.png: $(ECO2_FLOW)/final.def flow/final_picture.tcl
	RESULTS_DIR=$(ECO2_FLOW) QT_QPA_PLATFORM=offscreen openroad -exit flow/final_picture.tcl \
	    > $(ECO2_FLOW)/final_picture.log 2>&1 || { tail -n 20 $(ECO2_FLOW)/final_picture.log; exit 1; }

$(ECO2_FLOW)/rcx.spef: $(ECO2_FLOW)/final.def flow/extract.tcl flow/read.tcl
	$(call logged,NUM_CORES=$(LAYOUT_CORES) EXTRACT_DEF=$< EXTRACT_SPEF=$@ openroad -exit flow/extract.tcl,$(ECO2_FLOW)/extract.log)

eco2-layout: $(ECO2_FLOW)/final.gds $(ECO2_FLOW)/final.png $(ECO2_FLOW)/rcx.spef

# SIGN-OFF
# The ECO's views, its frozen exceptions against the committed list, the sign-off run of
# erx_eco2, then the own checks on the ECO layout and the hand-off checks of its views.
ECO2_CHECKS := CHECKS_DIR=$(ECO2_DIR)/checks FINAL_DEF=$(ECO2_FLOW)/final.def FINAL_NETLIST=$(ECO2_FLOW)/final.v \
               SIGNOFF_SPEF=build/signoff/erx_eco2/parasitics FLOW_SPEF=$(ECO2_FLOW)/final.spef \
               ALIGN_BENCH_DIR=$(ECO1_SRC)/tb
ECO2_HANDOFF := HANDOFF_FROM=$(ECO2_FLOW) HANDOFF_DIR=$(ECO2_DIR)/handoff

eco2-frozen: $(ECO2_FLOW)/route.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --changes $(ECO2_REPORTS)/eco_changes.tsv --config signoff/erx_eco2.toml

signoff-eco2: eco2-layout
	status=0; \
	make --no-print-directory handoff-views $(ECO2_HANDOFF) || status=1; \
	make --no-print-directory eco2-frozen || status=1; \
	signoff run signoff/erx_eco2.toml -j $(SIGNOFF_JOBS) --out build/signoff/erx_eco2 $(SIGNOFF_ARGS) || status=1; \
	make --no-print-directory own-checks $(ECO2_CHECKS) || status=1; \
	make --no-print-directory handoff-checks $(ECO2_HANDOFF) || status=1; \
	make --no-print-directory eco2-hold-comparison || status=1; \
	exit $$status

# The flow's hold at the ECO's end against sign-off's, by path class, for the margins of
# flow/eco2_settings.mk.
eco2-hold-comparison:
	python3 scripts/compare_hold.py --flow $(ECO2_REPORTS)/eco2_end_hold.rpt --signoff build/signoff/erx_eco2/timing \
	    > $(ECO2_DIR)/hold_comparison.rpt 2>&1; status=$$?; cat $(ECO2_DIR)/hold_comparison.rpt; exit $$status
