# ORIOLE-QM floorplan settings

# Floorplan
# Frozen outline: run R3's routed cells (970,165 um2 without fill and decap)
# and the macros (1,205,201 um2) at 53% need 4,104,465 um2 of core. 240 rows
# (907.20 um) give about 5:1, and the width is rounded up to a site.
export ORIOLE_CORE_WIDTH = 4524.48
export ORIOLE_CORE_HEIGHT = 907.20
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/floorplan.tcl
export SKIP_REPAIR_TIE_FANOUT = 1

# Parasitics by corner as sign-off extracts them (capacitance 1.12 times
# nominal at the slow corner, 0.88 at the fast one), in every stage from here on
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
export ORIOLE_RC_SLOW_CAP_SCALE = 1.12
export ORIOLE_RC_FAST_CAP_SCALE = 0.88
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/hooks/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/hooks/check_macros.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(FLOW_DIR)/hooks/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/hooks/check_supply.tcl
