# Core outline

# Place the frozen core inside the die
# The core size is fixed at RTL freeze (ORIOLE_CORE_WIDTH and _HEIGHT in
# config.mk). Pins stand in the margin outside it.
set site_width 0.48
set row_height 3.78
set width $::env(ORIOLE_CORE_WIDTH)
set height $::env(ORIOLE_CORE_HEIGHT)
if {abs($width / $site_width - round($width / $site_width)) > 1e-6 || abs($height / $row_height - round($height / $row_height)) > 1e-6} {
    utl::error FLW 900 "Core $width x $height um is not on the site grid of $site_width x $row_height um."
}

set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

# Report the synthesized area against the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Outline: core %.2f x %.2f um (%.2f:1), synthesized cells %.0f um2 without buffers, macros %.0f um2" \
    $width $height [expr {$width / $height}] $cell_area $macro_area]
