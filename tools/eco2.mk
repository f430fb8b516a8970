# HOLD RECOVERY
# The last stage of the layout, on the routed database: the scan chains in an order taken
# from the layout's clock arrivals, the delay cells that the new links and the internal margin
# no longer need removed, hold repaired where an internal path falls under its margin. Results
# go to build/recovery/flow, which holds the final layout.
ECO2_DIR     := build/recovery
ECO2_FLOW    := $(ECO2_DIR)/flow
ECO2_REPORTS := $(ECO2_FLOW)/reports
ECO2_START   := $(FLOW_DIR)/final.odb
ECO2_SPEF    := $(FLOW_DIR)/rcx.spef
include flow/eco2_settings.mk

.PHONY: eco2-layout signoff-run eco2-hold-comparison

# The final stage writes the netlist beside the DEF.
$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.def ;

# SCAN ORDER
# Clock arrivals of the routed layout at FF, from its extraction with the platform's rules.
$(ECO2_FLOW)/scan_order.tsv: $(FLOW_DIR)/final.def $(ECO2_SPEF) $(FLOW_DIR)/final.v scripts/scan_order.py \
        scripts/scan_order.tcl scripts/timing_session.tcl scripts/timing_run.py flow/eco2_settings.mk
	mkdir -p $(ECO2_REPORTS)
	python3 scripts/scan_order.py --def $(FLOW_DIR)/final.def --verilog $(FLOW_DIR)/final.v \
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
# The hand-off views, the whole sign-off run, which compares them with the committed ones,
# then the own checks on the final layout, the hand-off checks of its views and the flow's
# hold against sign-off's. All run even if one fails. The later steps are called as plain
# make, so that make -n shows this recipe without starting them.
ECO2_CHECKS := CHECKS_DIR=$(ECO2_DIR)/checks

signoff-run: eco2-layout
	status=0; \
	make --no-print-directory handoff-views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/erx $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do make --no-print-directory $$check $(ECO2_CHECKS) || status=1; done; \
	make --no-print-directory handoff-checks || status=1; \
	make --no-print-directory eco2-hold-comparison || status=1; \
	exit $$status

# The flow's hold at the stage's end against sign-off's, by path class, for the margins of
# flow/eco2_settings.mk.
eco2-hold-comparison:
	python3 scripts/compare_hold.py --flow $(ECO2_REPORTS)/eco2_end_hold.rpt --signoff build/signoff/erx/timing \
	    > $(ECO2_DIR)/hold_comparison.rpt 2>&1; status=$$?; cat $(ECO2_DIR)/hold_comparison.rpt; exit $$status
