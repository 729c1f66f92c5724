# ORIOLE-QM build

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG = signoff/oriole_qm.toml

# Signoff threads
# make signoff runs one sign-off beside the 8-thread build chain, or two
# sign-offs side by side, so 5 threads each keep it within the machine's 15
# cores.
SIGNOFF_THREADS ?= 5
BENCH_THREADS ?= 2
DESIGN_THREADS ?= 1

SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

include flow/flow.mk
include model/model.mk
include eco/eco.mk
include lowpower/lowpower.mk
include metalfix/metalfix.mk
include respin/respin.mk
include signoff.mk

.PHONY: help lint bench mutants coverage mutants-alone ci clean

help:
	@echo "make signoff    release 1.5 to GDS from the checkout, signoff whole, the own checks and the views"
	@echo "make respin-flow release 1.5: the new layout of the mended RTL (respin-src, respin-synth ... respin-route, respin-eco, respin-clock first)"
	@echo "make respin-bench, respin-coverage, respin-mutants, respin-design  bench, coverage, mutants, lock and design of 1.5, through signoff"
	@echo "make respin-check, respin-early  floorplan and scan targets, and signoff --early, on 1.5's placed design"
	@echo "make signoff-respin  sign off 1.5 alone (RESPIN_SIGNOFF_FLAGS=--record or --release)"
	@echo "make signoff-scripts  the project's own checks on the last routed run"
	@echo "make views      the hand-off views of 1.5 in build/views"
	@echo "make antenna-strict the strict antenna check of 1.5's GDS, with the metal inside the SRAMs (antenna-strict-selftest: a bad layout must fail)"
	@echo "make model      the Murphi models (rumur, outside CI)"
	@echo "make ci         what CI runs"
	@echo "Releases 1.0 to 1.3, of which each after 1.0 is an ECO on the one before (not part of make signoff or CI):"
	@echo "make lint       Verilator lint of 1.0's RTL"
	@echo "make bench      1.0's testbench on its RTL, through signoff"
	@echo "make mutants    bench, coverage and mutants of 1.0, through signoff"
	@echo "make coverage   coverage of 1.0 alone, through signoff"
	@echo "make mutants-alone the mutants of 1.0 alone, through signoff"
	@echo "make flow-place synthesis, floorplan and placement of 1.0 (stages: flow-synth, flow-floorplan, flow-place)"
	@echo "make flow-picture the layout picture of 1.0's placed design"
	@echo "make signoff-base, signoff-counters, signoff-lowpower, signoff-metalfix  one release built and signed off alone"
	@echo "make release-checksums the checksums of 1.0, 1.1 and 1.2 from a run's build (CHECKSUMS_RUN, CHECKSUMS_BUILD)"
	@echo "make checksums-selftest the release checksum comparison on a changed byte and a missing database, which must differ"
	@echo "make eco-flow   release 1.1: the counters ECO on the routed 1.0 design (eco-src, eco-synth, eco-cones first)"
	@echo "make eco-design lock and design description of 1.1, through signoff"
	@echo "make eco-bench  the patched bench on the patched RTL, through signoff"
	@echo "make eco-mutants bench, coverage and mutants of the patched RTL"
	@echo "make eco-picture the layout picture of the ECO's added cells"
	@echo "make lowpower-flow release 1.2: the clock power ECO on the routed 1.1 design"
	@echo "make lowpower-design lock and design description of 1.2, through signoff"
	@echo "make check-patches no patch of 1.2 changes the bench, and 1.3's bench patch keeps to its parts (check-patches-selftest: bad patches must fail)"
	@echo "make metalfix-flow release 1.3: the metal-only ECO on the routed 1.2 design (metalfix-src, metalfix-synth, metalfix-cones first)"
	@echo "make metalfix-design, metalfix-bench, metalfix-mutants  lock and design, bench, and mutants of 1.3, through signoff"
	@echo "make lowpower-picture the layout and clock network pictures of 1.2 in runs/"

# Lint the RTL with the kit's SRAM model
lint:
	verilator --lint-only -Wall -DFUNCTIONAL --top-module oriole_qm tb/lint.vlt \
	    $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	    $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    tb/lint_cells.v $(RTL_FILES)

# Run the bench on the RTL
bench:
	signoff run -j $(BENCH_THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

# Run coverage and mutants alone
# Each bench build spends about 12 minutes compiling one large file on one
# core, and one signoff run below 9 threads builds its benches one after
# another, so CI runs bench, coverage and mutants as three runs side by side.
MUTANTS_THREADS ?= 4
coverage:
	signoff run -j $(BENCH_THREADS) $(SIGNOFF_CONFIG) --only lock,design,coverage --out build/signoff/coverage

mutants-alone:
	signoff run -j $(MUTANTS_THREADS) $(SIGNOFF_CONFIG) --only lock,design,mutants --out build/signoff/mutants_alone

# Give 1.1's bench a thread count
# eco/eco.mk is an input of 1.1's ECO stamp and stays as it is, so the count
# goes in front of the configuration that its bench rule passes.
eco-bench: COUNTERS_CONFIG := -j $(BENCH_THREADS) $(COUNTERS_CONFIG)

# Check the lock and the design description of 1.1
.PHONY: eco-design
eco-design: $(ECO_SRC)/applied
	signoff run -j $(DESIGN_THREADS) $(COUNTERS_CONFIG) --only lock,design --out build/signoff/counters_design

# Run 1.2's design check on one thread
# Its rule passes -j 2 and lowpower/lowpower.mk is a stamp input of 1.2, so a
# second -j goes in front of the configuration. signoff takes the last one.
lowpower-design: LOWPOWER_CONFIG := -j $(DESIGN_THREADS) $(LOWPOWER_CONFIG)

# CI steps side by side, each with its own log in build/ci
# At most five steps run at once: 1.5's flow to placement (8 threads), its
# mutants (4), and its bench and coverage (1 each), which books the 15 cores.
# Once the flow is placed, the short steps take its place. Each step clears
# MAKEFLAGS, so that the flow's own make never inherits -j or -k.
CI_STEPS = respin-src respin-bench respin-coverage respin-mutants respin-place respin-check respin-early \
    reset-xcheck reset-xcheck-selftest antenna-strict-selftest
CI_LOGS = build/ci
CI_JOBS = 5
CI_MUTANTS_THREADS = 4
CI_BENCH_THREADS = 1
CI_PLACED = $(RESPIN_RESULTS)/3_place.odb

# Run one step into its log and keep its exit status and time
ci_step = @mkdir -p $(CI_LOGS); echo "ci: $(1) started"; start=$$SECONDS; \
    MAKEFLAGS= $(MAKE) --no-print-directory $(2) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
    seconds=$$((SECONDS - start)); echo "$$status $$seconds" > $(CI_LOGS)/$(1).status; \
    if [ $$status -eq 0 ]; then echo "ci: $(1) passed in $$seconds s"; else echo "ci: $(1) FAILED in $$seconds s"; exit 1; fi

.PHONY: ci-steps $(addprefix ci-,$(CI_STEPS))

# Run every step, then print the logs and a table of the steps
# A step that never ran, because one it needs failed, counts as failed.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-steps; code=$$?; \
	for step in $(CI_STEPS); do \
	    if [ -f $(CI_LOGS)/$$step.log ]; then echo "ci: log of $$step"; cat $(CI_LOGS)/$$step.log; fi; \
	done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    read status seconds 2>/dev/null < $(CI_LOGS)/$$step.status || { status=none; seconds=-; }; \
	    if [ "$$status" = 0 ]; then verdict=passed; passed=$$((passed + 1)); \
	    elif [ "$$status" = none ]; then verdict="not run"; failed=$$((failed + 1)); \
	    else verdict=FAILED; failed=$$((failed + 1)); fi; \
	    printf "ci: %-22s %-8s %5s s\n" $$step "$$verdict" $$seconds; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$code -eq 0 ]

ci-steps: $(addprefix ci-,$(CI_STEPS))

# Patch 1.5's copy once for the steps that read it
# Each takes the copy as it stands, so that none rewrites its stamp while
# another reads it.
ci-respin-src:
	$(call ci_step,respin-src,respin-src)

ci-respin-bench: ci-respin-src
	$(call ci_step,respin-bench,-o $(RESPIN_SRC)/applied respin-bench BENCH_THREADS=$(CI_BENCH_THREADS))

ci-respin-coverage: ci-respin-src
	$(call ci_step,respin-coverage,-o $(RESPIN_SRC)/applied respin-coverage BENCH_THREADS=$(CI_BENCH_THREADS))

ci-respin-mutants: ci-respin-src
	$(call ci_step,respin-mutants,-o $(RESPIN_SRC)/applied respin-mutants MUTANTS_THREADS=$(CI_MUTANTS_THREADS))

ci-reset-xcheck: ci-respin-src
	$(call ci_step,reset-xcheck,reset-xcheck RESET_XCHECK_DESIGN=$(RESPIN_DESIGN))

ci-reset-xcheck-selftest: ci-respin-src
	$(call ci_step,reset-xcheck-selftest,reset-xcheck-selftest RESET_XCHECK_DESIGN=$(RESPIN_DESIGN))

ci-antenna-strict-selftest:
	$(call ci_step,antenna-strict-selftest,antenna-strict-selftest)

ci-respin-place: ci-respin-src
	$(call ci_step,respin-place,-o $(RESPIN_SRC)/applied respin-place)

# Check the placed design
# Both checks take the placed database as it stands, so that neither reruns
# the stage stamps while the other reads them.
ci-respin-check: ci-respin-place
	$(call ci_step,respin-check,-o $(RESPIN_SRC)/applied -o $(CI_PLACED) respin-check)

ci-respin-early: ci-respin-place
	$(call ci_step,respin-early,-o $(RESPIN_SRC)/applied -o $(CI_PLACED) respin-early)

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

# Draw release 1.2's clock network for its run record
.PHONY: lowpower-picture
lowpower-picture: $(LOWPOWER_RESULTS)/6_final.gds
	mkdir -p build/picture
	DB=$(LOWPOWER_RESULTS)/6_final.odb DEF=build/picture/lowpower.def openroad -exit -no_init scripts/write_def.tcl
	$(PYTHON_EXE) scripts/clock_tree_picture.py build/picture/lowpower.def runs/oriole_qm_lowpower_clock_tree.png $(PICTURE_LEFS) \
	    --title "ORIOLE-QM release 1.2, clock network"
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/lowpower.def runs/oriole_qm_lowpower_routed.png $(PICTURE_LEFS)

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

# Bench rules of the release patches, and their runs on patches that must fail
.PHONY: check-patches check-patches-selftest
check-patches:
	scripts/check_patches.sh

check-patches-selftest:
	@if scripts/check_patches.sh tests/cases/lowpower_bench_id.patch; then \
	    echo "check_patches: the 1.2 patch to the bench was not caught"; exit 1; \
	else \
	    echo "check_patches: the 1.2 patch to the bench was caught, as it must be"; \
	fi
	@mkdir -p build/check_patches
	@set -o pipefail; \
	if scripts/check_patches.sh --metalfix-bench tests/cases/metalfix_bench_workload.patch \
	    | tee build/check_patches/metalfix_bench_workload.log; then \
	    echo "check_patches: the 1.3 bench patch that changes the workload was not caught"; exit 1; \
	elif ! grep -q "^check_bench_patch: tb/oriole_qm_tb.sv line [0-9]* (task test_workload) is changed or removed" \
	    build/check_patches/metalfix_bench_workload.log; then \
	    echo "check_patches: the 1.3 bench patch failed, but not on its workload line"; exit 1; \
	else \
	    echo "check_patches: the 1.3 bench patch that changes the workload was caught, as it must be"; \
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
	@mkdir -p build/signoff/selftest
	@set -o pipefail; \
	if scripts/clock_tree.sh $(FINAL_RESULTS)/6_final.odb $(PARASITICS) --edit tests/cases/clock_tree_unclocked_register.tcl \
	    | tee build/signoff/selftest/clock_tree_unclocked_register.log; then \
	    echo "clock_tree: the unclocked registers were not caught"; exit 1; \
	elif ! grep "^clock_tree: FAIL, 2 sinks get no rising clock edge" build/signoff/selftest/clock_tree_unclocked_register.log \
	    | grep "unclocked_logic_register/CLK" | grep -q "unclocked_open_register/CLK"; then \
	    echo "clock_tree: the unclocked registers failed the check for another reason"; exit 1; \
	else \
	    echo "clock_tree: the unclocked registers were caught, as it must be"; \
	fi
	@set -o pipefail; \
	scripts/clock_tree.sh $(FINAL_RESULTS)/6_final.odb $(PARASITICS) --edit tests/cases/clock_tree_tied_spare.tcl \
	    | tee build/signoff/selftest/clock_tree_tied_spare.log
	@grep -q "passing over spare_flop/CLK, tied to 0 by spare_tie/L_LO" build/signoff/selftest/clock_tree_tied_spare.log \
	    || { echo "clock_tree: the tied spare flop was not passed over"; exit 1; }
	@echo "clock_tree: the tied spare flop was passed over, as it must be"
