# Timing repair after the clock tree

# Split clock nets over the fanout limit
source [file join $::env(ORIOLE_FLOW_DIR) hooks clock_fanout.tcl]
detailed_placement

# Read the constraints again on the built tree
# Port delays now count from the tree's mean arrival, so the SDC has to be
# read after the tree exists.
set ::clock_tree_built 1
source [file join $::env(ORIOLE_FLOW_DIR) oriole_qm_func.sdc]

# Leave scan_en free so that hold repair also sees the shift paths from each
# flop to the next one's scan input. The chains never cross a domain, so the
# functional clocks time those paths correctly.
unset_case_analysis [get_ports scan_en]

# Report the tree
estimate_parasitics -placement
source [file join $::env(ORIOLE_FLOW_DIR) hooks clock_report.tcl]

# Repair setup, then hold, at both corners
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair cells
detailed_placement
check_placement -verbose

# Report slack after repair
estimate_parasitics -placement
source [file join $::env(ORIOLE_FLOW_DIR) hooks slack_report.tcl]
