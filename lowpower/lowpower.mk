# ORIOLE-QM release 1.2: clock power ECO on the routed 1.1 design

LOWPOWER_CONFIG = signoff/oriole_qm_lowpower.toml
LOWPOWER_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/oriole_qm/lowpower
LOWPOWER_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/oriole_qm/lowpower
LOWPOWER_SIGNOFF_OUT = build/signoff/lowpower
LOWPOWER_STEPS = build/signoff/lowpower_steps
LOWPOWER_PARASITICS = $(LOWPOWER_SIGNOFF_OUT)/parasitics

# 1.2 has no synthesis of its own. The flow is given 1.1's patched RTL, as
# for 1.1, although its ECO and report steps read only the databases.
# MAKEFLAGS is cleared, so that the flow's own make never inherits the -j of
# make signoff.
LOWPOWER_MAKE = MAKEFLAGS= $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=lowpower NUM_CORES=8 \
    VERILOG_FILES="$(addprefix $(CURDIR)/,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))"

.PHONY: lowpower-flow lowpower-design lowpower-stamp

lowpower-flow: $(LOWPOWER_RESULTS)/6_final.gds

# Stamp the stage's inputs by content
LOWPOWER_INPUTS = lowpower/clock_power.tcl lowpower/lowpower.mk
$(FLOW_STAMPS)/eco_lowpower: lowpower-stamp
	@:
lowpower-stamp:
	@scripts/stamp.sh $(FLOW_STAMPS)/eco_lowpower $(LOWPOWER_INPUTS)

# Resize and remove clock buffers, fill, and write the results
# The stage starts from a copy of 1.1's final database, which stays as it is.
# Hold is repaired only below 0.03 ns, the margin that left nothing at
# sign-off in 1.0's flow.
$(LOWPOWER_RESULTS)/6_final.gds: $(COUNTERS_RESULTS)/6_final.gds $(FLOW_STAMPS)/eco_lowpower
	rm -f $(LOWPOWER_RESULTS)/6_* $(LOWPOWER_RESULTS)/5_*
	mkdir -p $(LOWPOWER_RESULTS)
	cp $(COUNTERS_RESULTS)/6_final.odb $(LOWPOWER_RESULTS)/6_0_start.odb
	cp $(COUNTERS_RESULTS)/6_final.sdc $(LOWPOWER_RESULTS)/6_0_start.sdc
	cp $(COUNTERS_RESULTS)/5_route.sdc $(LOWPOWER_RESULTS)/
	$(LOWPOWER_MAKE) run RUN_SCRIPT=$(CURDIR)/lowpower/clock_power.tcl RUN_LOG_NAME_STEM=6_0_lowpower \
	    ORIOLE_ECO_SPEF=$(COUNTERS_RESULTS)/6_final.spef ORIOLE_ECO_HOLD_MARGIN=0.03
	$(LOWPOWER_MAKE) do-6_final.sdc do-6_report do-gds

# Check the lock and the design description of 1.2
lowpower-design: $(ECO_SRC)/applied
	signoff run -j 2 $(LOWPOWER_CONFIG) --only lock,design --out build/signoff/lowpower_design
