# After the clock trees

source [file join $::env(ORIOLE_FLOW_DIR) hooks clock_macros.tcl]
source [file join $::env(ORIOLE_FLOW_DIR) hooks gated_balance.tcl]
source [file join $::env(ORIOLE_FLOW_DIR) hooks cts_repair.tcl]
