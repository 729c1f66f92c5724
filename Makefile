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
include signoff.mk

.PHONY: help lint bench mutants coverage mutants-alone ci clean

help:
	@echo "make lint       Verilator lint of the RTL"
	@echo "make bench      the testbench on the RTL, through signoff"
	@echo "make mutants    bench, coverage and mutants, through signoff"
	@echo "make coverage   coverage alone, through signoff"
	@echo "make mutants-alone the mutants alone, through signoff"
	@echo "make model      the Murphi models (rumur, outside CI)"
	@echo "make flow-place synthesis, floorplan and placement (stages: flow-synth, flow-floorplan, flow-place)"
	@echo "make flow-picture the layout picture of the placed design"
	@echo "make signoff    1.0 to 1.3 to GDS, signoff whole on 1.3 and on each of 1.0, 1.1 and 1.2 that differs from its last pass"
	@echo "make signoff-all the same, with signoff whole on all four releases"
	@echo "make signoff-base, signoff-counters, signoff-lowpower, signoff-metalfix  one release built and signed off alone"
	@echo "make signoff-scripts  the project's own checks on the last routed run"
	@echo "make release-checksums the checksums of 1.0, 1.1 and 1.2 from a run's build (CHECKSUMS_RUN, CHECKSUMS_BUILD)"
	@echo "make checksums-selftest the release checksum comparison on a changed byte and a missing database, which must differ"
	@echo "make views      the hand-off views of 1.3 in build/views"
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
	@echo "make ci         what CI runs"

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
# At most five steps run at once: the flow (8 threads), mutants (4), and the
# 1.0 bench, its coverage and 1.3's bench (1 each), which books the 15 cores.
# Once the flow is placed, the short steps take its place. 1.1's RTL and bench
# are frozen, so CI checks only its lock and design description, and make
# signoff-all runs its bench. 1.2's RTL is 1.1's, so CI checks 1.2's lock and
# design description and runs no bench of it. The design checks take one
# thread each. Each step clears MAKEFLAGS, so that the flow's own make never
# inherits -j or -k.
CI_STEPS = eco-src metalfix-src bench coverage mutants flow-place metalfix-bench eco-design lowpower-design metalfix-design \
    check-patches check-patches-selftest reset-xcheck reset-xcheck-selftest flow-check flow-early
CI_LOGS = build/ci
CI_JOBS = 5
CI_MUTANTS_THREADS = 4
CI_BENCH_THREADS = 1
CI_PLACED = $(FLOW_RESULTS)/3_place.odb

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

ci-bench:
	$(call ci_step,bench,bench BENCH_THREADS=$(CI_BENCH_THREADS))

ci-coverage:
	$(call ci_step,coverage,coverage BENCH_THREADS=$(CI_BENCH_THREADS))

ci-mutants:
	$(call ci_step,mutants,mutants-alone MUTANTS_THREADS=$(CI_MUTANTS_THREADS))

# Patch 1.1's copy once for the two steps that read it
# Both take the copy as it stands, so that neither rewrites its stamp while
# the other reads it.
ci-eco-src:
	$(call ci_step,eco-src,eco-src)

ci-eco-design: ci-eco-src
	$(call ci_step,eco-design,-o $(ECO_SRC)/applied eco-design)

ci-lowpower-design: ci-eco-src
	$(call ci_step,lowpower-design,-o $(ECO_SRC)/applied lowpower-design)

# Patch 1.3's copy once for the two steps that read it
ci-metalfix-src:
	$(call ci_step,metalfix-src,metalfix-src)

ci-metalfix-bench: ci-metalfix-src
	$(call ci_step,metalfix-bench,-o $(METALFIX_SRC)/applied metalfix-bench BENCH_THREADS=$(CI_BENCH_THREADS))

ci-metalfix-design: ci-metalfix-src
	$(call ci_step,metalfix-design,-o $(METALFIX_SRC)/applied metalfix-design)

ci-check-patches:
	$(call ci_step,check-patches,check-patches)

ci-check-patches-selftest:
	$(call ci_step,check-patches-selftest,check-patches-selftest)

ci-reset-xcheck:
	$(call ci_step,reset-xcheck,reset-xcheck)

ci-reset-xcheck-selftest:
	$(call ci_step,reset-xcheck-selftest,reset-xcheck-selftest)

ci-flow-place:
	$(call ci_step,flow-place,flow-place)

# Check the placed design
# Both checks take the placed database as it stands, so that neither reruns
# the stage stamps while the other reads them.
ci-flow-check: ci-flow-place
	$(call ci_step,flow-check,-o $(CI_PLACED) flow-check)

ci-flow-early: ci-flow-place
	$(call ci_step,flow-early,-o $(CI_PLACED) flow-early)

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
