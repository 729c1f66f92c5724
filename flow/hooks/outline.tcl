# Core outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set scan_extra 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    # Leave out the synthesis buffers, which the floorplan step removes
    if {[string match sg13g2_buf_* $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set scan_master [[ord::get_db] findMaster [string map {sg13g2_df sg13g2_sdf} $name]]
    if {[string match sg13g2_df* $name] && $scan_master ne "NULL"} {
        incr flops
        set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
        set scan_extra [expr {$scan_extra + $scan_area - $area}]
    }
}

# Size the core for the routed design
# The clock tree, repair and hold cells add 15 to 20% to the scan netlist,
# so the upper figure is taken until a routed run gives the real one.
set utilization $::env(ORIOLE_UTILIZATION)
set aspect $::env(ORIOLE_ASPECT)
set routed_area [expr {($cell_area + $scan_extra) * 1.20}]
set core_area [expr {($routed_area + $macro_area) / $utilization}]
set height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set width [expr {ceil($aspect * $height / $site_width) * $site_width}]

# Leave room for the pins outside the core
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.0f um2 (%d flops, scan adds %.0f), routed estimate %.0f um2, macros %.0f um2" \
    $cell_area $flops $scan_extra $routed_area $macro_area]
puts [format "Outline: core %.2f x %.2f um at %.0f%% and %.0f:1" $width $height [expr {100 * $utilization}] $aspect]
