# Placed design checks and figures

# Connect the cells that placement added
global_connect
set check_placed_cells 1
source [file join $::env(ORIOLE_FLOW_DIR) hooks check_supply.tcl]

# Count cells
set block [ord::get_db_block]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Placed cells: %d standard cells, %.0f um2" $cells $area]

# Report slack by clock, setup at the slow corner and hold at the fast one
# Read each search's paths before the next search, which frees them.
estimate_parasitics -placement
proc worst {paths} {
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}
foreach clock {core_clk line_clk lan_clk apb_clk} {
    set tns 0.0
    set failing [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set count [llength $failing]
    set setup [worst [find_timing_paths -path_group $clock -path_delay max -corner slow]]
    set hold [worst [find_timing_paths -path_group $clock -path_delay min -corner fast]]
    puts [format "Slack %-8s setup slow WNS %s TNS %.3f (%d endpoints), hold fast WNS %s" $clock $setup $tns $count $hold]
}
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -format end
