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
# Sign-off extracts about 11% more capacitance at the slow corner than the
# flow estimates. R3 missed setup by 0.125 ns, hold by 0.18 ns and the
# capacitance limit on 27 long read-data nets with no margin left, so every
# repair keeps some.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
