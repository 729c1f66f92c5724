# ORIOLE-QM build

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG = signoff/oriole_qm.toml
SIGNOFF_THREADS ?= 8
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

include flow/flow.mk
include model/model.mk
include signoff.mk

.PHONY: help lint bench mutants ci clean

help:
	@echo "make lint       Verilator lint of the RTL"
	@echo "make bench      the testbench on the RTL, through signoff"
	@echo "make mutants    bench, coverage and mutants, through signoff"
	@echo "make model      the Murphi models (rumur, outside CI)"
	@echo "make flow-place synthesis, floorplan and placement (stages: flow-synth, flow-floorplan, flow-place)"
	@echo "make flow-picture the layout picture of the placed design"
	@echo "make signoff    the flow to GDS, signoff whole, then the project's own checks"
	@echo "make signoff-scripts  the project's own checks on the last routed run"
	@echo "make views      the hand-off views in build/views"
	@echo "make ci         what CI runs"

# Lint the RTL with the kit's SRAM model
lint:
	verilator --lint-only -Wall -DFUNCTIONAL --top-module oriole_qm tb/lint.vlt \
	    $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	    $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    tb/lint_cells.v $(RTL_FILES)

# Run the bench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

ci: mutants reset-xcheck reset-xcheck-selftest flow-place flow-check flow-early

clean:
	rm -rf build/signoff build/model build/views

# Draw the placed design for the README
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

.PHONY: flow-picture flow-picture-routed
flow-picture: $(FLOW_RESULTS)/3_place.odb
	mkdir -p build/picture
	DB=$< DEF=build/picture/3_place.def openroad -exit -no_init scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/3_place.def runs/oriole_qm_placed.png $(PICTURE_LEFS)

# Draw the routed and filled design
flow-picture-routed: $(ECO_RESULTS)/6_final.gds
	mkdir -p build/picture
	DB=$(ECO_RESULTS)/6_final.odb DEF=build/picture/6_final.def openroad -exit -no_init scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/6_final.def runs/oriole_qm_routed.png $(PICTURE_LEFS)

# Four-state reset check, and its run on a bad input that must fail
.PHONY: reset-xcheck reset-xcheck-selftest
reset-xcheck:
	scripts/reset_xcheck.sh

reset-xcheck-selftest:
	@if RESET_XCHECK_DIR=build/reset_xcheck_bad scripts/reset_xcheck.sh $$(cat tests/cases/reset_xcheck_lan_held.args); then \
	    echo "reset_xcheck: the LAN reset held off was not caught"; exit 1; \
	else \
	    echo "reset_xcheck: the LAN reset held off was caught, as it must be"; \
	fi

# Own routed checks on bad inputs that must fail
.PHONY: signoff-selftest
signoff-selftest: $(FINAL_RESULTS)/6_final.gds
	@if scripts/utilization.sh $(FINAL_RESULTS)/6_final.odb $$(cat tests/cases/utilization_placed_basis.args); then \
	    echo "utilization: the placed basis was not caught"; exit 1; \
	else \
	    echo "utilization: the placed basis was caught, as it must be"; \
	fi
	@if scripts/clock_tree.sh $(FINAL_RESULTS)/6_final.odb $(PARASITICS) --edit tests/cases/clock_tree_late_macro.tcl; then \
	    echo "clock_tree: the late macro clock was not caught"; exit 1; \
	else \
	    echo "clock_tree: the late macro clock was caught, as it must be"; \
	fi
