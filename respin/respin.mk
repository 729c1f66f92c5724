# ORIOLE-QM release 1.5: a new layout of the mended RTL
# 1.4's RTL and bench patches (1 and 2) and 1.5's (3 and 4) apply in their order.

RESPIN_SRC = build/respin/src
RESPIN_PATCHES = $(sort $(wildcard respin/patches/*.patch))
RESPIN_CONFIG = signoff/oriole_qm_respin.toml
RESPIN_DESIGN = respin/design.json
RESPIN_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/oriole_qm/respin
RESPIN_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/oriole_qm/respin
RESPIN_ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/oriole_qm/respin_eco
RESPIN_CLOCK_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/oriole_qm/respin_clock
RESPIN_FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/oriole_qm/respin_antenna
RESPIN_SIGNOFF_OUT = build/signoff/respin
RESPIN_STEPS = build/signoff/respin_steps
RESPIN_PARASITICS = $(RESPIN_SIGNOFF_OUT)/parasitics

# Flow runs of the patched copy
# Each variant takes 1.0's flow settings and hooks with the patched RTL, and
# puts antenna diodes at the macro pins (flow/hooks/macro_diodes.tcl): before
# global routing, and again in the clock stage for the cells that it adds.
# The last stage adds a diode under the wires of each SRAM input whose
# estimated antenna ratio is over the aim (flow/hooks/macro_antenna.tcl).
# MAKEFLAGS is cleared, so that the flow's own make never inherits the -j of
# make signoff.
respin_make = MAKEFLAGS= $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) NUM_CORES=8 ORIOLE_MACRO_DIODES=1 \
    VERILOG_FILES="$(addprefix $(CURDIR)/,$(sort $(wildcard $(RESPIN_SRC)/rtl/*.sv)))"

.PHONY: respin-src respin-synth respin-floorplan respin-place respin-cts respin-route respin-eco respin-flow \
    respin-clock respin-check respin-early respin-design respin-bench respin-coverage respin-mutants respin-stamps

respin-src: $(RESPIN_SRC)/applied
respin-synth: $(RESPIN_RESULTS)/1_synth.odb
respin-floorplan: $(RESPIN_RESULTS)/2_floorplan.odb
respin-place: $(RESPIN_RESULTS)/3_place.odb
respin-cts: $(RESPIN_RESULTS)/4_cts.odb
respin-route: $(RESPIN_RESULTS)/5_route.odb
respin-eco: $(RESPIN_ECO_RESULTS)/6_final.gds
respin-clock: $(RESPIN_CLOCK_RESULTS)/6_final.gds
respin-flow: $(RESPIN_FINAL_RESULTS)/6_final.gds

# Stamp the copy's sources and the stages' own inputs by content
# The patched RTL has a stamp of its own, so that a change of the bench alone
# leaves the layout as it is.
RESPIN_SOURCES = $(ECO_SOURCES) $(ECO_PATCHES) $(METALFIX_PATCHES) $(RESPIN_PATCHES)
RESPIN_DIODE_INPUTS = flow/hooks/macro_hold_diodes.tcl flow/hooks/macro_diodes.tcl
RESPIN_ANTENNA_INPUTS = flow/antenna_eco.tcl flow/hooks/macro_antenna.tcl
$(FLOW_STAMPS)/respin_src: respin-stamps
	@:
$(FLOW_STAMPS)/respin_route: respin-stamps
	@:
$(FLOW_STAMPS)/respin_eco: respin-stamps
	@:
$(FLOW_STAMPS)/respin_clock: respin-stamps
	@:
$(FLOW_STAMPS)/respin_antenna: respin-stamps
	@:
respin-stamps:
	@scripts/stamp.sh $(FLOW_STAMPS)/respin_src $(RESPIN_SOURCES)
	@scripts/stamp.sh $(FLOW_STAMPS)/respin_route $(RESPIN_DIODE_INPUTS) respin/respin.mk
	@scripts/stamp.sh $(FLOW_STAMPS)/respin_eco $(ECO_INPUTS) respin/respin.mk
	@scripts/stamp.sh $(FLOW_STAMPS)/respin_clock $(LOWPOWER_INPUTS) $(RESPIN_DIODE_INPUTS) respin/respin.mk
	@scripts/stamp.sh $(FLOW_STAMPS)/respin_antenna $(RESPIN_ANTENNA_INPUTS) respin/respin.mk

# Copy the 1.0 RTL and bench, and apply 1.1's, 1.3's, 1.4's and 1.5's patches
$(RESPIN_SRC)/applied: $(FLOW_STAMPS)/respin_src
	rm -rf $(RESPIN_SRC)
	mkdir -p $(RESPIN_SRC)
	cp -r rtl tb $(RESPIN_SRC)/
	for patch in $(ECO_PATCHES) $(METALFIX_PATCHES) $(RESPIN_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(RESPIN_SRC) < $$patch || exit 1; \
	done
	scripts/stamp.sh $(FLOW_STAMPS)/respin_rtl $(RESPIN_SRC)/rtl/*.sv
	touch $@

$(FLOW_STAMPS)/respin_rtl: $(RESPIN_SRC)/applied
	@:

# Synthesize, floorplan, place, build the trees and route
$(RESPIN_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/respin_rtl $(FLOW_STAMPS)/synth
	$(call respin_make,respin) do-yosys-canonicalize do-yosys do-1_synth

$(RESPIN_RESULTS)/2_floorplan.odb: $(RESPIN_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan
	$(call respin_make,respin) do-floorplan

$(RESPIN_RESULTS)/3_place.odb: $(RESPIN_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place
	$(call respin_make,respin) do-place

$(RESPIN_RESULTS)/4_cts.odb: $(RESPIN_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts
	$(call respin_make,respin) do-cts

# The hook before global routing is 1.0's hold hook followed by the diodes.
$(RESPIN_RESULTS)/5_route.odb: $(RESPIN_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route $(FLOW_STAMPS)/respin_route
	$(call respin_make,respin) do-route PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/hooks/macro_hold_diodes.tcl

$(RESPIN_RESULTS)/6_final.gds: $(RESPIN_RESULTS)/5_route.odb $(FLOW_STAMPS)/final
	$(call respin_make,respin) do-finish do-gds

# Repair the last setup, hold and electrical misses on the routed design, as 1.0's flow does
# With 1.5's netlist, placement left a weak AND-OR gate driving a long wire on
# the worst setup path (1.4 ns at a 1.7 ns transition at the slow corner),
# which the setup repair did not buffer, so this stage also buffers the few
# nets whose transition exceeds 1.4 ns (24 pins on that database; a limit of
# 0.8 ns met 1,101 pins, and buffering them left setup worse).
$(RESPIN_ECO_RESULTS)/6_final.gds: $(RESPIN_RESULTS)/6_final.gds $(FLOW_STAMPS)/respin_eco
	rm -rf $(RESPIN_ECO_RESULTS)
	mkdir -p $(RESPIN_ECO_RESULTS)
	cp $(RESPIN_RESULTS)/6_1_fill.odb $(RESPIN_RESULTS)/6_1_fill.sdc $(RESPIN_RESULTS)/5_route.sdc $(RESPIN_ECO_RESULTS)/
	$(call respin_make,respin_eco) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ORIOLE_ECO_HOLD_MARGIN=0.05 ORIOLE_ECO_SETUP_MARGIN=0.05 ORIOLE_ECO_SPEF=$(RESPIN_RESULTS)/6_final.spef \
	    ORIOLE_ECO_MAX_SLEW=1.4
	$(call respin_make,respin_eco) do-6_final.sdc do-6_report do-gds

# Size the free-running clock buffers to their loads, as 1.2 does
# The stage starts from a copy of the repaired database, which stays as it is.
# Leaves that drive clock gates become sg13g2_buf_8 rather than 1.2's
# sg13g2_buf_4: with sg13g2_buf_4 the registers behind the row clock gates of
# the threshold table were clocked 0.615 ns after the earliest register at the
# slow corner, over the specification's skew limit of 0.6 ns.
$(RESPIN_CLOCK_RESULTS)/6_final.gds: $(RESPIN_ECO_RESULTS)/6_final.gds $(FLOW_STAMPS)/respin_clock
	rm -rf $(RESPIN_CLOCK_RESULTS)
	mkdir -p $(RESPIN_CLOCK_RESULTS)
	cp $(RESPIN_ECO_RESULTS)/6_final.odb $(RESPIN_CLOCK_RESULTS)/6_0_start.odb
	cp $(RESPIN_ECO_RESULTS)/6_final.sdc $(RESPIN_CLOCK_RESULTS)/6_0_start.sdc
	cp $(RESPIN_ECO_RESULTS)/5_route.sdc $(RESPIN_CLOCK_RESULTS)/
	$(call respin_make,respin_clock) run RUN_SCRIPT=$(CURDIR)/lowpower/clock_power.tcl RUN_LOG_NAME_STEM=6_0_lowpower \
	    ORIOLE_ECO_SPEF=$(RESPIN_ECO_RESULTS)/6_final.spef ORIOLE_ECO_HOLD_MARGIN=0.03 \
	    ORIOLE_GATE_LEAF_MASTER=sg13g2_buf_8
	$(call respin_make,respin_clock) do-6_final.sdc do-6_report do-gds

# Join a diode on the pin's own layer to each SRAM input whose estimated
# antenna ratio is over the aim
# The kit's deck counts a diode only from the metal that joins it, and the
# router can join a diode beside an SRAM pin through a higher metal, which
# leaves the pin's lower wire unprotected. The stage starts from a copy of
# the clock stage's database, which stays as it is.
$(RESPIN_FINAL_RESULTS)/6_final.gds: $(RESPIN_CLOCK_RESULTS)/6_final.gds $(FLOW_STAMPS)/respin_antenna
	rm -rf $(RESPIN_FINAL_RESULTS)
	mkdir -p $(RESPIN_FINAL_RESULTS)
	cp $(RESPIN_CLOCK_RESULTS)/6_final.odb $(RESPIN_FINAL_RESULTS)/6_0_start.odb
	cp $(RESPIN_CLOCK_RESULTS)/6_final.sdc $(RESPIN_FINAL_RESULTS)/6_0_start.sdc
	cp $(RESPIN_CLOCK_RESULTS)/5_route.sdc $(RESPIN_FINAL_RESULTS)/
	$(call respin_make,respin_antenna) run RUN_SCRIPT=$(CURDIR)/flow/antenna_eco.tcl RUN_LOG_NAME_STEM=6_0_antenna
	$(call respin_make,respin_antenna) do-6_final.sdc do-6_report do-gds

# Check the placed design against the floorplan and scan targets
respin-check: $(RESPIN_RESULTS)/3_place.odb
	scripts/check_floorplan.sh $(RESPIN_RESULTS)/3_place.odb flow/oriole_qm.pins

respin-early: $(RESPIN_RESULTS)/3_place.odb $(RESPIN_SRC)/applied
	signoff run -j 8 $(RESPIN_CONFIG) --early $(RESPIN_RESULTS)/3_place.odb --out $(FLOW_WORK)/respin_early

# Lock and design description, bench, coverage and mutants of 1.5's RTL
respin-design: $(RESPIN_SRC)/applied
	signoff run -j $(DESIGN_THREADS) $(RESPIN_CONFIG) --only lock,design --out build/signoff/respin_design

respin-bench: $(RESPIN_SRC)/applied
	signoff run -j $(BENCH_THREADS) $(RESPIN_CONFIG) --only lock,design,bench --out build/signoff/respin_bench

respin-coverage: $(RESPIN_SRC)/applied
	signoff run -j $(BENCH_THREADS) $(RESPIN_CONFIG) --only lock,design,coverage --out build/signoff/respin_coverage

respin-mutants: $(RESPIN_SRC)/applied
	signoff run -j $(MUTANTS_THREADS) $(RESPIN_CONFIG) --only lock,design,mutants --out build/signoff/respin_mutants

# Draw the routed and filled design of 1.5 for the README
.PHONY: respin-picture
respin-picture: $(RESPIN_FINAL_RESULTS)/6_final.gds
	mkdir -p build/picture
	DB=$(RESPIN_FINAL_RESULTS)/6_final.odb DEF=build/picture/respin.def openroad -exit -no_init scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/respin.def runs/oriole_qm_respin_routed.png $(PICTURE_LEFS)
