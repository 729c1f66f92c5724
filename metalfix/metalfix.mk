# ORIOLE-QM release 1.3: a metal-only functional ECO on the routed 1.2 design

METALFIX_SRC = build/metalfix/src
METALFIX_PATCHES = $(sort $(wildcard metalfix/patches/*.patch))
METALFIX_CONFIG = signoff/oriole_qm_metalfix.toml
METALFIX_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/oriole_qm/metalfix
METALFIX_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/oriole_qm/metalfix
METALFIX_SIGNOFF_OUT = build/signoff/metalfix
METALFIX_STEPS = build/signoff/metalfix_steps
METALFIX_PARASITICS = $(METALFIX_SIGNOFF_OUT)/parasitics

# The patched copy keeps 1.0's synthesis script and settings, and only its
# RTL differs. Synthesis and the ECO write to a flow variant of their own.
# MAKEFLAGS is cleared, so that the flow's own make never inherits the -j of
# make signoff.
METALFIX_MAKE = MAKEFLAGS= $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=metalfix NUM_CORES=8 \
    VERILOG_FILES="$(addprefix $(CURDIR)/,$(sort $(wildcard $(METALFIX_SRC)/rtl/*.sv)))"

.PHONY: metalfix-src metalfix-synth metalfix-cones metalfix-flow metalfix-bench metalfix-design metalfix-mutants

metalfix-src: $(METALFIX_SRC)/applied
metalfix-synth: $(METALFIX_RESULTS)/1_2_yosys.v
metalfix-cones: $(METALFIX_REPORTS)/changed_cones.txt
metalfix-flow: $(METALFIX_RESULTS)/6_final.gds

# Stamp the inputs of each step by content
METALFIX_INPUTS = metalfix/metalfix.mk metalfix/metalfix.tcl metalfix/route_changed.tcl metalfix/def_routes.py \
    metalfix/apply_routes.tcl scripts/compare_routes.py
.PHONY: metalfix-stamp-src metalfix-stamp-eco
$(FLOW_STAMPS)/metalfix_src: metalfix-stamp-src
	@:
$(FLOW_STAMPS)/metalfix_eco: metalfix-stamp-eco
	@:
metalfix-stamp-src:
	@scripts/stamp.sh $(FLOW_STAMPS)/metalfix_src $(ECO_SOURCES) $(ECO_PATCHES) $(METALFIX_PATCHES)
metalfix-stamp-eco:
	@scripts/stamp.sh $(FLOW_STAMPS)/metalfix_eco $(METALFIX_INPUTS)

# Copy the 1.0 RTL and bench, and apply 1.1's patches, then 1.3's
$(METALFIX_SRC)/applied: $(FLOW_STAMPS)/metalfix_src
	rm -rf $(METALFIX_SRC)
	mkdir -p $(METALFIX_SRC)
	cp -r rtl tb $(METALFIX_SRC)/
	for patch in $(ECO_PATCHES) $(METALFIX_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(METALFIX_SRC) < $$patch || exit 1; done
	touch $@

# Synthesize the patched copy, the reference of the ECO's equivalence
$(METALFIX_RESULTS)/1_2_yosys.v: $(METALFIX_SRC)/applied $(FLOW_STAMPS)/synth
	$(METALFIX_MAKE) do-yosys-canonicalize do-yosys

# List the registers and outputs whose logic differs between 1.1 and 1.3
# 1.1's synthesized netlist is the reference of 1.2, whose final netlist
# holds scan, the clock tree and the spares besides.
$(METALFIX_REPORTS)/changed_cones.txt: $(COUNTERS_RESULTS)/1_2_yosys.v $(METALFIX_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/eco_cones
	mkdir -p $(METALFIX_REPORTS)
	scripts/changed_cones.sh $(COUNTERS_RESULTS)/1_2_yosys.v $(METALFIX_RESULTS)/1_2_yosys.v $@

# Rewire spares of the routed 1.2 database, route the changed nets, and write the results
# The stage starts from a copy of 1.2's final database, which stays as it is.
$(METALFIX_RESULTS)/6_final.gds: $(LOWPOWER_RESULTS)/6_final.gds $(METALFIX_REPORTS)/changed_cones.txt $(FLOW_STAMPS)/metalfix_eco
	rm -f $(METALFIX_RESULTS)/6_* $(METALFIX_RESULTS)/5_*
	mkdir -p $(METALFIX_RESULTS)
	cp $(LOWPOWER_RESULTS)/6_final.odb $(METALFIX_RESULTS)/6_0_start.odb
	cp $(LOWPOWER_RESULTS)/6_final.sdc $(METALFIX_RESULTS)/6_0_start.sdc
	cp $(LOWPOWER_RESULTS)/5_route.sdc $(METALFIX_RESULTS)/
	$(METALFIX_MAKE) run RUN_SCRIPT=$(CURDIR)/metalfix/metalfix.tcl RUN_LOG_NAME_STEM=6_0_metalfix \
	    ORIOLE_ECO_SPEF=$(LOWPOWER_RESULTS)/6_final.spef ORIOLE_CHANGED_CONES=$(METALFIX_REPORTS)/changed_cones.txt
	python3 metalfix/def_routes.py --patches $(METALFIX_RESULTS)/6_0_patched.def $(METALFIX_RESULTS)/6_0_changed_nets.txt \
	    $(METALFIX_RESULTS)/6_0_patches.txt
	$(METALFIX_MAKE) run RUN_SCRIPT=$(CURDIR)/metalfix/route_changed.tcl RUN_LOG_NAME_STEM=6_0_route
	python3 metalfix/def_routes.py $(METALFIX_RESULTS)/6_0_routed.def $(METALFIX_RESULTS)/6_0_changed_nets.txt \
	    $(METALFIX_RESULTS)/6_0_routes.tcl
	$(METALFIX_MAKE) run RUN_SCRIPT=$(CURDIR)/metalfix/apply_routes.tcl RUN_LOG_NAME_STEM=6_0_apply
	$(METALFIX_MAKE) do-6_final.sdc do-6_report
	python3 scripts/compare_routes.py $(LOWPOWER_RESULTS)/6_final.def $(METALFIX_RESULTS)/6_final.def \
	    $(METALFIX_RESULTS)/6_0_changed_nets.txt $(METALFIX_RESULTS)/6_0_removed_nets.txt --report $(METALFIX_REPORTS)/metalfix_routes.rpt
	$(METALFIX_MAKE) do-gds

# Check the lock and the design description of 1.3
metalfix-design: $(METALFIX_SRC)/applied
	signoff run -j $(DESIGN_THREADS) $(METALFIX_CONFIG) --only lock,design --out build/signoff/metalfix_design

# Run 1.3's bench on its RTL
metalfix-bench: $(METALFIX_SRC)/applied
	signoff run -j $(BENCH_THREADS) $(METALFIX_CONFIG) --only lock,design,bench --out build/signoff/metalfix_bench

# Bench, coverage and mutants of 1.3's RTL
metalfix-mutants: $(METALFIX_SRC)/applied
	signoff run -j $(SIGNOFF_THREADS) $(METALFIX_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/metalfix_mutants

# Run the ECO on a changed-cones report that names a third register, which
# its plan check must reject before it edits anything
METALFIX_PLAN_SELFTEST = $(FLOW_WORK)/results/ihp-sg13g2/oriole_qm/metalfix_selftest
.PHONY: metalfix-plan-selftest metalfix-routes-selftest
metalfix-plan-selftest: $(LOWPOWER_RESULTS)/6_final.gds
	@rm -rf $(METALFIX_PLAN_SELFTEST) && mkdir -p $(METALFIX_PLAN_SELFTEST)
	@cp $(LOWPOWER_RESULTS)/6_final.odb $(METALFIX_PLAN_SELFTEST)/6_0_start.odb
	@cp $(LOWPOWER_RESULTS)/6_final.sdc $(METALFIX_PLAN_SELFTEST)/6_0_start.sdc
	@set -o pipefail; \
	if MAKEFLAGS= $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	    FLOW_VARIANT=metalfix_selftest NUM_CORES=8 run RUN_SCRIPT=$(CURDIR)/metalfix/metalfix.tcl RUN_LOG_NAME_STEM=6_0_metalfix \
	    ORIOLE_ECO_SPEF=$(LOWPOWER_RESULTS)/6_final.spef ORIOLE_CHANGED_CONES=$(CURDIR)/tests/cases/changed_cones_metalfix_third.txt \
	    > $(METALFIX_PLAN_SELFTEST)/run.log 2>&1; then \
	    echo "ECO plan check: the third register was not caught"; exit 1; \
	elif ! grep -q "the changed cones (3 registers: .*) differ from the plan (2: " $(METALFIX_PLAN_SELFTEST)/run.log; then \
	    echo "ECO plan check: the run failed, but not on the plan check"; exit 1; \
	else \
	    echo "ECO plan check: the third register was caught, as it must be"; \
	fi

# Compare 1.3's routes with 1.2's, leaving one changed net off the list,
# which the comparison must report
metalfix-routes-selftest: $(METALFIX_RESULTS)/6_final.gds
	@mkdir -p build/metalfix/routes_selftest
	@grep -v '^_02763_$$' $(METALFIX_RESULTS)/6_0_changed_nets.txt > build/metalfix/routes_selftest/changed_nets.txt
	@[ $$(wc -l < build/metalfix/routes_selftest/changed_nets.txt) -eq $$(($$(wc -l < $(METALFIX_RESULTS)/6_0_changed_nets.txt) - 1)) ] \
	    || { echo "compare_routes: the short list does not leave out exactly one net"; exit 1; }
	@set -o pipefail; \
	if python3 scripts/compare_routes.py $(LOWPOWER_RESULTS)/6_final.def $(METALFIX_RESULTS)/6_final.def \
	    build/metalfix/routes_selftest/changed_nets.txt $(METALFIX_RESULTS)/6_0_removed_nets.txt \
	    | tee build/metalfix/routes_selftest/run.log; then \
	    echo "compare_routes: the net left off the list was not caught"; exit 1; \
	elif ! grep -q "FAIL, 1 nets changed that are not listed, first \['_02763_'\]" build/metalfix/routes_selftest/run.log; then \
	    echo "compare_routes: the comparison failed, but not on the net left off"; exit 1; \
	else \
	    echo "compare_routes: the net left off the list was caught, as it must be"; \
	fi

# Draw the spares that 1.3 wired and its new wires, on the die and in a zoom
.PHONY: metalfix-picture
metalfix-picture: $(METALFIX_RESULTS)/6_final.gds
	mkdir -p build/picture
	cat $(METALFIX_RESULTS)/6_0_changed_nets.txt $(METALFIX_RESULTS)/6_0_removed_nets.txt > build/picture/metalfix_nets.txt
	$(PYTHON_EXE) scripts/metalfix_picture.py $(METALFIX_RESULTS)/6_final.def build/picture/metalfix_nets.txt \
	    runs/oriole_qm_metalfix_eco.png runs/oriole_qm_metalfix_eco_zoom.png $(PICTURE_LEFS)
