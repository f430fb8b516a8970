# HAND-OFF VIEWS
# Every view comes from the routed layout and the hand-off extraction; no layout stage runs
# again, and nothing is read from the sign-off run, which compares these views with the
# committed ones.
HANDOFF_FROM    ?= build/recovery/flow
HANDOFF_DIR     ?= build/handoff
HANDOFF_CORES   ?= 4
HANDOFF_DEF     := $(HANDOFF_FROM)/final.def
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
# Largest difference of a port slack between the model and the flat top, in ps.
TOP_TIMING_ERROR ?= 3
TOP_TIMING_DIR   ?= $(HANDOFF_DIR)/top_timing
TOP_TIMING_CASE  := tests/cases/top_timing

HANDOFF_VIEWS := $(HANDOFF_DIR)/erx.gds $(HANDOFF_DIR)/erx.lef $(HANDOFF_DIR)/erx.v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/erx_$(corner).lib $(HANDOFF_DIR)/erx_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/erx_$(mode).sdc) $(HANDOFF_DIR)/erx_pins.csv \
                 $(HANDOFF_DIR)/erx_scan_chains.txt

# Kept for reading after the run.
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,$(HANDOFF_DIR)/arrivals_$(mode)_$(corner).tsv)) \
            $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/erx_$(corner).raw.lib)

.PHONY: handoff handoff-views handoff-checks handoff-inputs check-handoff-lef check-handoff-pins \
        check-handoff-scan-chains top-timing handoff-tests

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-checks

# Every view is made again from the layout as it stands.
handoff-views:
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

handoff-checks: check-handoff-lef check-handoff-pins check-handoff-scan-chains top-timing handoff-tests

# The inputs are read where they stand and never remade here, so that a layout stage cannot run.
handoff-inputs:
	@for file in $(HANDOFF_DEF) $(HANDOFF_FROM)/final.gds $(HANDOFF_FROM)/rcx.spef; do \
	    test -f $$file || { echo "missing hand-off input $$file"; exit 1; }; done
	@mkdir -p $(HANDOFF_DIR)

# GDS AND PARASITICS
# One set of extraction rules serves every corner.
$(HANDOFF_DIR)/erx.gds: | handoff-inputs
	cp $(HANDOFF_FROM)/final.gds $@

$(HANDOFF_DIR)/erx_%.spef: | handoff-inputs
	cp $(HANDOFF_FROM)/rcx.spef $@

# NETLIST AND ABSTRACT
$(HANDOFF_DIR)/erx.v $(HANDOFF_DIR)/erx.raw.lef &: flow/handoff_views.tcl | handoff-inputs
	$(call logged,NUM_CORES=$(HANDOFF_CORES) HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_DIR=$(HANDOFF_DIR) \
	    laypnr -exit flow/handoff_views.tcl,$(HANDOFF_DIR)/views.log)

$(HANDOFF_DIR)/erx.lef: $(HANDOFF_DIR)/erx.raw.lef scripts/handoff_view.py
	python3 scripts/handoff_view.py lef $< $@

# Runs a check into its report, shows the report and keeps the check's exit status.
define handoff_checked
	$(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status
endef

check-handoff-lef: $(HANDOFF_DIR)/erx.lef
	$(call handoff_checked,python3 scripts/check_lef.py --lef $< --def $(HANDOFF_DEF),$(HANDOFF_DIR)/check_lef.rpt)

# CONSTRAINTS
# The arrival at each clock's reference register, in a session per mode and corner.
$(HANDOFF_DIR)/arrivals_%.tsv: $(HANDOFF_DIR)/erx_SS.spef $(HANDOFF_DIR)/erx_FF.spef flow/handoff_latency.tcl \
        $(FUNC_SDC) $(SHIFT_SDC_FILE)
	$(call logged,NUM_CORES=$(HANDOFF_CORES) LIB_CORNER=$(word 2,$(subst _, ,$*)) \
	    HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_SDC=constraints/erx_$(word 1,$(subst _, ,$*)).sdc \
	    HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF=$(HANDOFF_DIR)/erx_$(word 2,$(subst _, ,$*)).spef \
	    HANDOFF_LATENCY=$@ laypnr -exit flow/handoff_latency.tcl,$(HANDOFF_DIR)/arrivals_$*.log)

$(HANDOFF_DIR)/erx_%.sdc: constraints/erx_%.sdc $(HANDOFF_DIR)/arrivals_%_SS.tsv $(HANDOFF_DIR)/arrivals_%_FF.tsv \
        scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --sdc $< --mode $* --arrivals $(filter %.tsv,$^) -o $@

$(HANDOFF_DIR)/erx_func_model.sdc: $(FUNC_SDC) $(HANDOFF_DIR)/arrivals_func_SS.tsv $(HANDOFF_DIR)/arrivals_func_FF.tsv \
        scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --sdc $< --mode func --no-driving-cell --arrivals $(filter %.tsv,$^) -o $@

# LIBERTY MODELS
# One session a corner, with only that corner's libraries and parasitics.
$(HANDOFF_DIR)/erx_%.raw.lib: $(HANDOFF_DIR)/erx_func_model.sdc $(HANDOFF_DIR)/erx_%.spef flow/handoff_liberty.tcl
	$(call logged,NUM_CORES=$(HANDOFF_CORES) LIB_CORNER=$* HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/erx_$*.spef HANDOFF_MODEL_SDC=$< \
	    laypnr -exit flow/handoff_liberty.tcl,$(HANDOFF_DIR)/liberty_$*.log)

$(HANDOFF_DIR)/erx_%.lib: $(HANDOFF_DIR)/erx_%.raw.lib scripts/handoff_view.py
	python3 scripts/handoff_view.py lib $< $@

# PIN FILE
$(HANDOFF_DIR)/erx_pins.csv: scripts/pin_file.py scripts/def_pins.py | handoff-inputs
	python3 scripts/pin_file.py --def $(HANDOFF_DEF) -o $@

check-handoff-pins: $(HANDOFF_DIR)/erx_pins.csv
	$(call handoff_checked,python3 scripts/check_pins.py $<,$(HANDOFF_DIR)/check_pins.rpt)

# SCAN CHAINS
# The chains as built, in shift order, from the hand-off netlist, which the chip's test
# patterns follow; the check traces them in the netlist again.
$(HANDOFF_DIR)/erx_scan_chains.txt: $(HANDOFF_DIR)/erx.v scripts/scan_chains.py scripts/check_scan_shift.py
	python3 scripts/scan_chains.py write --netlist $< -o $@

check-handoff-scan-chains: $(HANDOFF_DIR)/erx_scan_chains.txt
	$(call handoff_checked,python3 scripts/scan_chains.py check --netlist $(HANDOFF_DIR)/erx.v --listing $<,$(HANDOFF_DIR)/check_scan_chains.rpt)

# TOP-LEVEL TIMING
# The example top, once with the block's model and once flat with its netlist and parasitics:
# setup at SS and hold at FF, each corner in a session of its own.
TOP_TIMING_RUNS := $(foreach case,model flat,$(foreach corner,SS FF,$(TOP_TIMING_DIR)/$(case)_$(corner).tsv))

$(TOP_TIMING_DIR)/%.tsv: $(TOP_TIMING_CASE)/top_timing.tcl $(TOP_TIMING_CASE)/chip_top.v \
        $(TOP_TIMING_CASE)/top_clocks.sdc $(TOP_TIMING_CASE)/top_model.sdc $(TOP_TIMING_CASE)/top_flat.sdc \
        $(HANDOFF_DIR)/erx.lef $(HANDOFF_DIR)/erx.v $(HANDOFF_DIR)/erx_SS.lib $(HANDOFF_DIR)/erx_FF.lib \
        $(HANDOFF_DIR)/erx_SS.spef $(HANDOFF_DIR)/erx_FF.spef
	@mkdir -p $(TOP_TIMING_DIR)
	$(call logged,NUM_CORES=$(HANDOFF_CORES) HANDOFF_DIR=$(HANDOFF_DIR) TOP_CASE=$(word 1,$(subst _, ,$*)) \
	    LIB_CORNER=$(word 2,$(subst _, ,$*)) TOP_OUT=$@ laypnr -exit $(TOP_TIMING_CASE)/top_timing.tcl,$(TOP_TIMING_DIR)/$*.log)

top-timing: $(TOP_TIMING_RUNS) scripts/compare_top_timing.py
	$(call handoff_checked,python3 scripts/compare_top_timing.py \
	    --setup $(TOP_TIMING_DIR)/model_SS.tsv $(TOP_TIMING_DIR)/flat_SS.tsv \
	    --hold $(TOP_TIMING_DIR)/model_FF.tsv $(TOP_TIMING_DIR)/flat_FF.tsv \
	    --error $(TOP_TIMING_ERROR),$(TOP_TIMING_DIR)/compare.rpt)

# The hand-off checks, each seen to fail on a bad case; the model case times the top again.
handoff-tests: $(HANDOFF_VIEWS)
	HANDOFF_DIR=$(HANDOFF_DIR) python3 -m pytest -q tests/test_check_pins.py tests/test_check_lef.py \
	    tests/handoff/test_top_timing.py
