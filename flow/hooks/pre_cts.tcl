# Before the clock trees

source [file join $::env(ORIOLE_FLOW_DIR) hooks scan_stitch.tcl]
source [file join $::env(ORIOLE_FLOW_DIR) hooks clock_trunk.tcl]
