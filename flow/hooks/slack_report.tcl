# Slack per clock

# Report setup at the slow corner and hold at the fast one
# Read each search's paths before the next search, which frees them.
proc worst_slack {paths} {
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}
foreach clock {core_clk line_clk lan_clk apb_clk asynchronous} {
    set tns 0.0
    set failing [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    set count [llength $failing]
    set setup [worst_slack [find_timing_paths -path_group $clock -path_delay max -corner slow]]
    set hold_failing [llength [find_timing_paths -path_group $clock -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
    set hold [worst_slack [find_timing_paths -path_group $clock -path_delay min -corner fast]]
    puts [format "Slack %-12s setup slow WNS %s TNS %.3f (%d endpoints), hold fast WNS %s (%d endpoints)" \
        $clock $setup $tns $count $hold $hold_failing]
}

# Count cells and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Standard cells: %d, %.0f um2" $cells $area]
