# ORIOLE-QM implementation stages

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/oriole_qm/base
FLOW_RTL ?= $(wildcard rtl/*.sv)
FLOW_TOP ?= rtl/oriole_qm.sv

# Pin the thread count so that runs compare
FLOW_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=8

.PHONY: flow-pins flow-synth flow-floorplan flow-place flow-check flow-early flow-clean

flow-pins: flow/oriole_qm.pins
flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-place: $(FLOW_RESULTS)/3_place.odb

# Generate the pin order
flow/oriole_qm.pins: $(FLOW_TOP) flow/make_pin_order.tcl
	tclsh flow/make_pin_order.tcl $(FLOW_TOP) $@

# Stage inputs
# Each stage depends on a stamp of its inputs' checksums, so that a stage
# reruns when the content of an input changes, not its date.
FLOW_STAMPS = $(FLOW_WORK)/stamps
SYNTH_INPUTS = $(sort $(FLOW_RTL)) flow/config.mk flow/synth.tcl flow/oriole_qm_func.sdc flow/oriole_qm_shift.sdc \
    flow/oriole_qm_crossings.sdc flow/hooks/check_constraints.tcl flow/hooks/check_mode.tcl
FLOORPLAN_INPUTS = flow/floorplan.mk flow/parasitics.tcl flow/make_tracks.tcl flow/fastroute.tcl flow/pdn.tcl flow/hooks/outline.tcl flow/hooks/floorplan.tcl \
    flow/hooks/macro_place.tcl flow/hooks/check_macros.tcl flow/hooks/rows.tcl flow/hooks/check_supply.tcl
PLACE_INPUTS = flow/place.mk flow/oriole_qm.pins flow/hooks/pins.tcl flow/hooks/check_endpoints.tcl flow/hooks/bank_registers.tcl \
    flow/hooks/repair_setup.tcl flow/hooks/check_placed.tcl
CTS_INPUTS = flow/cts.mk $(wildcard flow/hooks/pre_cts.tcl flow/hooks/post_cts.tcl flow/hooks/scan_stitch.tcl flow/hooks/clock_trunk.tcl flow/hooks/clock_macros.tcl flow/hooks/gated_balance.tcl \
    flow/hooks/macro_ties.tcl flow/hooks/clock_fanout.tcl flow/hooks/cts_repair.tcl flow/hooks/clock_report.tcl \
    flow/hooks/slack_report.tcl)
ROUTE_INPUTS = flow/route.mk flow/hooks/macro_hold.tcl
FINAL_INPUTS = flow/route.mk
ECO_INPUTS = flow/eco.tcl flow/flow.mk

.PHONY: flow-stamps
$(FLOW_STAMPS)/%: flow-stamps
	@:
flow-stamps:
	@scripts/stamp.sh $(FLOW_STAMPS)/synth $(SYNTH_INPUTS)
	@scripts/stamp.sh $(FLOW_STAMPS)/floorplan $(FLOORPLAN_INPUTS)
	@scripts/stamp.sh $(FLOW_STAMPS)/place $(PLACE_INPUTS)
	@scripts/stamp.sh $(FLOW_STAMPS)/cts $(CTS_INPUTS)
	@scripts/stamp.sh $(FLOW_STAMPS)/route $(ROUTE_INPUTS)
	@scripts/stamp.sh $(FLOW_STAMPS)/final $(FINAL_INPUTS)
	@scripts/stamp.sh $(FLOW_STAMPS)/eco $(ECO_INPUTS)

# Synthesize
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth
	$(FLOW_MAKE) do-yosys-canonicalize do-yosys do-1_synth

# Build the floorplan, macros, rows and power grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan
	$(FLOW_MAKE) do-floorplan

# Place pins and cells
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place
	$(FLOW_MAKE) do-place

# Stitch the scan chains, build the clock trees and repair
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts
	$(FLOW_MAKE) do-cts

# Route, repair antennas and place the fill cells
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route
	$(FLOW_MAKE) do-route

# Write the final reports, netlist and GDS
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final
	$(FLOW_MAKE) do-finish do-gds

.PHONY: flow-cts flow-route flow-final

flow-cts: $(FLOW_RESULTS)/4_cts.odb
flow-route: $(FLOW_RESULTS)/5_route.odb
flow-final: $(FLOW_RESULTS)/6_final.gds

# Check the placed design
flow-check: $(FLOW_RESULTS)/3_place.odb
	scripts/check_floorplan.sh $(FLOW_RESULTS)/3_place.odb flow/oriole_qm.pins

flow-early: $(FLOW_RESULTS)/3_place.odb
	signoff run -j 8 signoff/oriole_qm.toml --early $(FLOW_RESULTS)/3_place.odb --out $(FLOW_WORK)/early

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# Repair the last hold and electrical misses on the routed design
# The ECO works on a copy of the routed database in a variant of its own and
# writes the final reports, netlist and GDS there.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/oriole_qm/eco
ECO_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco NUM_CORES=8 ORIOLE_ECO_HOLD_MARGIN=0.05 ORIOLE_ECO_SETUP_MARGIN=0.05 \
    ORIOLE_ECO_SPEF=$(FLOW_RESULTS)/6_final.spef

.PHONY: flow-eco
flow-eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.gds $(FLOW_STAMPS)/eco
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ECO_MAKE) do-6_final.sdc do-6_report do-gds
