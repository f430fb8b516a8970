ifndef SLVT_MAX_PERCENT
include flow/settings.mk
endif

PYTHON        ?= python3
CHECKS_DIR    ?= build/checks
FINAL_DEF     ?= build/recovery/flow/final.def
FINAL_NETLIST ?= build/recovery/flow/final.v
SIGNOFF_SPEF  ?= build/signoff/erx/parasitics
FLOW_SPEF     ?= build/recovery/flow/final.spef
CORE_REPORT   ?= build/flow/core.rpt
ALIGN_BENCH_DIR ?= tb
CHECK_TARGETS := check-clock-tree check-crossings check-slvt-utilization check-alignment check-scan-shift
OWN_CHECKS    := $(CHECK_TARGETS)
PARASITICS    := --spef-dir $(SIGNOFF_SPEF) --flow-spef $(FLOW_SPEF)

# Runs a check into its report, shows the report and keeps the check's exit status.
define checked
	@mkdir -p $(CHECKS_DIR)
	@$(1) > $(CHECKS_DIR)/$(2).rpt 2>&1; status=$$?; cat $(CHECKS_DIR)/$(2).rpt; exit $$status
endef

.PHONY: own-checks $(CHECK_TARGETS)

# Every check runs, also after one has failed, and the target fails if any did.
own-checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# CLOCK TREES
check-clock-tree:
	$(call checked,$(PYTHON) scripts/check_clock_tree.py --def $(FINAL_DEF) $(PARASITICS) \
	    --build-dir $(CHECKS_DIR)/clock_tree,clock_tree)

# CROSSINGS
# The table for the documents lands in $(CHECKS_DIR)/crossings/crossings.rst.
check-crossings:
	$(call checked,$(PYTHON) scripts/crossing_report.py --routed --def $(FINAL_DEF) $(PARASITICS) \
	    --build-dir $(CHECKS_DIR)/crossings --out $(CHECKS_DIR)/crossings/crossings.rst,crossings)

# SLVT SHARE AND UTILIZATION
check-slvt-utilization:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(PYTHON) scripts/cell_mix.py $(FINAL_NETLIST) --slvt-max $(SLVT_MAX_PERCENT) > $(CHECKS_DIR)/cell_mix.rpt 2>&1 \
	    || status=1; \
	$(PYTHON) scripts/check_utilization.py --def $(FINAL_DEF) --core-report $(CORE_REPORT) \
	    > $(CHECKS_DIR)/utilization.rpt 2>&1 || status=1; \
	cat $(CHECKS_DIR)/cell_mix.rpt $(CHECKS_DIR)/utilization.rpt; exit $$status

# NETLIST SIMULATIONS
# The alignment check runs the netlist at zero delay, then with the layout's late delays at
# SS and its early delays at FF, with the simulator commands that the tool settings export
# (NETLIST_SIM and NETLIST_TIMED_SIM).
check-alignment:
	$(call checked,$(PYTHON) scripts/check_alignment.py --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) \
	    $(PARASITICS) --bench-dir $(ALIGN_BENCH_DIR) --build-dir $(CHECKS_DIR)/alignment,alignment)

check-scan-shift:
	$(call checked,$(PYTHON) scripts/check_scan_shift.py --netlist $(FINAL_NETLIST) \
	    --build-dir $(CHECKS_DIR)/scan_shift,scan_shift)
