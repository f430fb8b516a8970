# Challis-ERX build. Tool rules live in tools/tools.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
NPROC  ?= 4

-include tools/tools.mk
-include signoff/checks.mk
include tb/formal/formal.mk

.PHONY: help test lint bench model-test xcheck script-tests layout-tests python-deps model ci signoff readme-picture plan-picture clean

help:
	@echo "make test      lint, reference model tests, testbench runs"
	@echo "make model     Murphi models of the flow protocol and pipeline (outside CI)"
	@echo "make ci        what CI runs: test, sign-off function checks, flow to placement, checks"
	@echo "make signoff   everything from a clean checkout to GDS, then the sign-off command and own scripts"

# FUNCTION
test: lint model-test bench xcheck script-tests

lint:
	verilator --lint-only -Wno-fatal -Wno-MULTITOP -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module erx \
	  rtl/erx_pkg.sv $(filter-out rtl/erx_pkg.sv,$(wildcard rtl/*.sv)) \
	  tb/macros/*.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,SEQ}_RVT_TT_*.v

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

bench:
	scripts/run_bench.sh

xcheck:
	scripts/xcheck_reset.sh

# The project's own checks, each on its good and bad cases. The netlist
# simulations need the routed netlist, so their tests run after the layout.
LAYOUT_TESTS := tests/test_check_alignment.py tests/test_check_scan_shift.py

script-tests:
	$(PYTHON) -m pytest -q $(filter-out $(LAYOUT_TESTS),$(wildcard tests/test_*.py))

layout-tests:
	$(PYTHON) -m pytest -q $(LAYOUT_TESTS)

# pytest runs the own checks' tests; a new machine lacks it. make signoff on a new machine
# (run 14) failed its 1.0 layout and hand-off tests with "No module named pytest" before this.
python-deps:
	$(PYTHON) -c "import pytest" 2>/dev/null || $(PYTHON) -m pip install --quiet pytest

script-tests layout-tests handoff-tests signoff: python-deps

OWN_CHECKS += layout-tests

model:
	command -v rumur >/dev/null || apt-get install -y rumur
	model/murphi/run.sh

# The README's layout picture, scaled down from the routed picture of the latest release.
README_PICTURE_FROM ?= build/recovery/flow/final.png

readme-picture:
	convert $(README_PICTURE_FROM) -resize 480x -colors 64 PNG8:doc/images/erx_layout.png

# The specification's floorplan picture, from the routed DEF and the synthesized netlist.
plan-picture:
	$(PYTHON) -c "import matplotlib" 2>/dev/null || $(PYTHON) -m pip install matplotlib
	$(PYTHON) scripts/floorplan_picture.py --def $(FLOW_DIR)/final.def --netlist $(SYNTH_DIR)/erx.v \
	    -o doc/images/erx_floorplan.png

clean:
	rm -rf build/*
