# ORIOLE-QM flow settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = oriole_qm
export DESIGN_NICKNAME = oriole_qm
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(FLOW_DIR)/oriole_qm_func.sdc
export ORIOLE_FLOW_DIR = $(FLOW_DIR)

# SRAM macro views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Corners
# Repair sees the slow and the fast corner together, and synthesis maps at the slow one.
export CORNERS = slow fast
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export POST_SYNTH_TCL = $(FLOW_DIR)/hooks/check_constraints.tcl

# Floorplan
export ORIOLE_UTILIZATION = 0.53
export ORIOLE_ASPECT = 5
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/floorplan.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/hooks/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/hooks/check_macros.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(FLOW_DIR)/hooks/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/hooks/check_supply.tcl

# Pins
export ORIOLE_PIN_ORDER = $(FLOW_DIR)/oriole_qm.pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/hooks/pins.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/check_endpoints.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/hooks/bank_registers.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/hooks/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/check_placed.tcl
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.03
export TNS_END_PERCENT = 100

# Scan chains and clock tree
# The kit's fanout limit of 8 binds the tree too, so leaves take at most 8
# sinks. Buffers on the long nets from the root stand 600 um apart, because
# at 100 um the core_clk tree was 19 buffers deep and 3.6 ns late. Clock
# gates and macros are clustered by 4 within 300 um, which took the core_clk
# skew from 0.49 to 0.39 ns before routing. CTS_ARGS replaces the flags that
# CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE would give, so all are listed.
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/scan_stitch.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -distance_between_buffers 600 -macro_clustering_size 4 -macro_clustering_max_diameter 300
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/hooks/cts_repair.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/macro_hold.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
