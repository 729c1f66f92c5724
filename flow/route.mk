# ORIOLE-QM routing settings

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/macro_hold.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
