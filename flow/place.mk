# ORIOLE-QM placement settings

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
export TNS_END_PERCENT = 100

# Repair margins
# Sign-off extracts long Metal2 and Metal3 nets with about half as much
# capacitance again as the flow estimates, and antenna diodes add to it.
# Run A0 left a flop driving 1,350 um of wire at 380 fF against 300, so
# capacitance is repaired to half its limit. Setup and hold keep 0.1 ns,
# because R3 missed them by 0.125 and 0.18 ns with no margin left.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1
export CAP_MARGIN = 50
export SLEW_MARGIN = 30
