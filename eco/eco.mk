# ORIOLE-QM release 1.1: the counters ECO on the routed 1.0 design

ECO_SRC = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/patches/*.patch))
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*))
COUNTERS_CONFIG = signoff/oriole_qm_counters.toml
COUNTERS_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/oriole_qm/counters
COUNTERS_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/oriole_qm/counters
COUNTERS_SIGNOFF_OUT = build/signoff/counters
COUNTERS_STEPS = build/signoff/counters_steps
COUNTERS_PARASITICS = $(COUNTERS_SIGNOFF_OUT)/parasitics

# The patched copy keeps 1.0's synthesis script and settings, and only its
# RTL differs. Synthesis and the ECO write to a flow variant of their own.
# MAKEFLAGS is cleared, so that the flow's own make never inherits the -j of
# make signoff, which runs the two sign-offs side by side.
COUNTERS_MAKE = MAKEFLAGS= $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=counters NUM_CORES=8 \
    VERILOG_FILES="$(addprefix $(CURDIR)/,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))"

.PHONY: eco-src eco-synth eco-cones eco-flow eco-bench eco-mutants eco-signoff eco-signoff-scripts eco-picture

eco-src: $(ECO_SRC)/applied
eco-synth: $(COUNTERS_RESULTS)/1_2_yosys.v
eco-flow: $(COUNTERS_RESULTS)/6_final.gds

# Stamp the inputs of each ECO step by content
ECO_CONE_INPUTS = scripts/changed_cones.sh scripts/changed_cones.ys scripts/changed_cones.py
COUNTERS_INPUTS = eco/counters.tcl eco/spares.tcl eco/eco.mk
.PHONY: eco-stamp-src eco-stamp-cones eco-stamp-counters
$(FLOW_STAMPS)/eco_src: eco-stamp-src
	@:
$(FLOW_STAMPS)/eco_cones: eco-stamp-cones
	@:
$(FLOW_STAMPS)/eco_counters: eco-stamp-counters
	@:
eco-stamp-src:
	@scripts/stamp.sh $(FLOW_STAMPS)/eco_src $(ECO_SOURCES) $(ECO_PATCHES)
eco-stamp-cones:
	@scripts/stamp.sh $(FLOW_STAMPS)/eco_cones $(ECO_CONE_INPUTS)
eco-stamp-counters:
	@scripts/stamp.sh $(FLOW_STAMPS)/eco_counters $(COUNTERS_INPUTS)

# Copy the 1.0 RTL and bench and apply the patches in order
$(ECO_SRC)/applied: $(FLOW_STAMPS)/eco_src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Synthesize the patched copy, the reference of the ECO's equivalence
$(COUNTERS_RESULTS)/1_2_yosys.v: $(ECO_SRC)/applied $(FLOW_STAMPS)/synth
	$(COUNTERS_MAKE) do-yosys-canonicalize do-yosys

# List the registers and outputs whose logic differs between 1.0 and 1.1
eco-cones: $(COUNTERS_REPORTS)/changed_cones.txt
$(COUNTERS_REPORTS)/changed_cones.txt: $(FLOW_RESULTS)/1_2_yosys.v $(COUNTERS_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/eco_cones
	mkdir -p $(COUNTERS_REPORTS)
	scripts/changed_cones.sh $(FLOW_RESULTS)/1_2_yosys.v $(COUNTERS_RESULTS)/1_2_yosys.v $@

# Patch the routed 1.0 database, route the changes, fill, and write the results
# The ECO starts from a copy of 1.0's final database, which stays as it is.
$(COUNTERS_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds $(COUNTERS_REPORTS)/changed_cones.txt $(FLOW_STAMPS)/eco_counters
	rm -f $(COUNTERS_RESULTS)/6_* $(COUNTERS_RESULTS)/5_*
	mkdir -p $(COUNTERS_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(COUNTERS_RESULTS)/6_0_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(COUNTERS_RESULTS)/6_0_start.sdc
	cp $(ECO_RESULTS)/5_route.sdc $(COUNTERS_RESULTS)/
	$(COUNTERS_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/counters.tcl RUN_LOG_NAME_STEM=6_0_counters \
	    ORIOLE_ECO_SPEF=$(ECO_RESULTS)/6_final.spef ORIOLE_CHANGED_CONES=$(COUNTERS_REPORTS)/changed_cones.txt \
	    ORIOLE_SPARES_TCL=$(CURDIR)/eco/spares.tcl \
	    ORIOLE_ECO_HOLD_MARGIN=0.05 ORIOLE_ECO_SETUP_MARGIN=0.05
	$(COUNTERS_MAKE) do-6_final.sdc do-6_report do-gds

# Run the patched bench on the patched RTL
eco-bench: $(ECO_SRC)/applied
	signoff run $(COUNTERS_CONFIG) --only lock,design,bench --out build/signoff/counters_bench

# Bench, coverage and mutants of the patched RTL
eco-mutants: $(ECO_SRC)/applied
	signoff run -j $(SIGNOFF_THREADS) $(COUNTERS_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/counters_mutants

# Draw the ECO's changed logic and spare groups on the layout
eco-picture: $(COUNTERS_RESULTS)/6_final.gds
	mkdir -p build/picture
	DB=$(COUNTERS_RESULTS)/6_final.odb DEF=build/picture/counters.def openroad -exit -no_init scripts/write_def.tcl
	$(PYTHON_EXE) scripts/eco_picture.py build/picture/counters.def runs/oriole_qm_counters_eco.png $(PICTURE_LEFS)

# Show that the cone comparison fails on a netlist missing one register
# The bad copy is made from the patched netlist here, because netlists are
# never committed.
CONES_SELFTEST = build/eco/cones_selftest
.PHONY: eco-cones-selftest
eco-cones-selftest: $(FLOW_RESULTS)/1_2_yosys.v $(COUNTERS_RESULTS)/1_2_yosys.v
	@mkdir -p $(CONES_SELFTEST)
	@sed '/^  sg13g2_dfrbpq_1 \\u_regfile\.drop_malformed\[3\]\$$_/,/^  );$$/d' $(COUNTERS_RESULTS)/1_2_yosys.v \
	    >$(CONES_SELFTEST)/missing_register.v
	@kept=$$(grep -c "^  sg13g2_dfrbpq_1 " $(CONES_SELFTEST)/missing_register.v); \
	all=$$(grep -c "^  sg13g2_dfrbpq_1 " $(COUNTERS_RESULTS)/1_2_yosys.v); \
	[ $$kept -eq $$((all - 1)) ] || { echo "changed_cones: the bad copy has $$kept of $$all registers, not one less"; exit 1; }
	@set -o pipefail; \
	if scripts/changed_cones.sh $(FLOW_RESULTS)/1_2_yosys.v $(CONES_SELFTEST)/missing_register.v \
	    $(CONES_SELFTEST)/changed_cones.txt | tee $(CONES_SELFTEST)/run.log; then \
	    echo "changed_cones: the missing register was not caught"; exit 1; \
	elif ! grep -qF "only in the old netlist: register u_regfile.drop_malformed[3]" $(CONES_SELFTEST)/run.log; then \
	    echo "changed_cones: the run failed, but not on the missing register"; exit 1; \
	else \
	    echo "changed_cones: the missing register was caught, as it must be"; \
	fi

# Run the ECO on a changed-cones report that names a wrapping counter too,
# which its plan check must reject before it edits anything
PLAN_SELFTEST = $(FLOW_WORK)/results/ihp-sg13g2/oriole_qm/counters_selftest
.PHONY: eco-plan-selftest
eco-plan-selftest: $(ECO_RESULTS)/6_final.gds
	@rm -rf $(PLAN_SELFTEST) && mkdir -p $(PLAN_SELFTEST)
	@cp $(ECO_RESULTS)/6_final.odb $(PLAN_SELFTEST)/6_0_start.odb
	@cp $(ECO_RESULTS)/6_final.sdc $(PLAN_SELFTEST)/6_0_start.sdc
	@set -o pipefail; \
	if MAKEFLAGS= $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	    FLOW_VARIANT=counters_selftest NUM_CORES=8 run RUN_SCRIPT=$(CURDIR)/eco/counters.tcl RUN_LOG_NAME_STEM=6_0_counters \
	    ORIOLE_CHANGED_CONES=$(CURDIR)/tests/cases/changed_cones_wrapping_counter.txt ORIOLE_SPARES_TCL=$(CURDIR)/eco/spares.tcl \
	    > $(PLAN_SELFTEST)/run.log 2>&1; then \
	    echo "ECO plan check: the wrapping counter was not caught"; exit 1; \
	elif ! grep -q "the changed cones (100 registers) differ from the plan (99)" $(PLAN_SELFTEST)/run.log; then \
	    echo "ECO plan check: the run failed, but not on the plan check"; exit 1; \
	else \
	    echo "ECO plan check: the wrapping counter was caught, as it must be"; \
	fi
