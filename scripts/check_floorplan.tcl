# Floorplan and scan target check

set failures 0
proc verdict {ok message} {
    upvar #0 failures failures
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc setting {file pattern} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp -line $pattern $text -> value]} {
        puts "FAIL  no setting matching {$pattern} in $file"
        exit 1
    }
    return $value
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc scan_load {net} {
    set queue [list $net]
    for {set depth 0} {$depth < 6 && [llength $queue]} {incr depth} {
        set next {}
        foreach net $queue {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    return $inst
                }
                if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set queue $next
    }
    return "NULL"
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# Read the flow's settings and the locked limits
set frozen_width [setting flow/floorplan.mk {^export ORIOLE_CORE_WIDTH = (\S+)}]
set frozen_height [setting flow/floorplan.mk {^export ORIOLE_CORE_HEIGHT = (\S+)}]
set utilization 0.53
set aspect 5
set top_layer [setting flow/fastroute.tcl {set_routing_layers -signal Metal2-(\S+)}]
set locked_layer [setting signoff/oriole_qm.limits.toml {^top_layer = "(\S+)"}]
set locked_supply [setting signoff/oriole_qm.limits.toml {^top_supply_layer = "(\S+)"}]
verdict [expr {$top_layer eq $locked_layer}] "signal layers end at $top_layer, the limit is $locked_layer"

# Load the design
read_db $::env(ORIOLE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [expr {20 * $dbu}]

# Check outline and utilization
set width [microns [$core dx]]
set height [microns [$core dy]]
verdict [expr {abs($width / $height - $aspect) < 0.25}] [format "core %.1f x %.1f um, %.2f:1" $width $height [expr {$width / $height}]]
verdict [expr {abs($width - $frozen_width) < 0.01 && abs($height - $frozen_height) < 0.01}] \
    [format "core is the frozen outline of %.2f x %.2f um" $frozen_width $frozen_height]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match sg13g2_decap* [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {($cell_area + $macro_area) / ($width * $height)}]
verdict [expr {$used <= $utilization + 0.01}] [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), at most %.0f%% and a point once routed" \
    [expr {100 * $used}] $cell_area $macro_area [expr {100 * $utilization}]]

# Check macro rows, orientation and columns
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north {}
set south {}
foreach inst $macros {
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 > $middle} {
        verdict [expr {[$inst getOrient] eq "R0" && [$box yMax] == [$core yMax]}] "[$inst getName] north, R0, pins facing south"
        lappend north [list [$box xMin] $inst]
    } else {
        verdict [expr {[$inst getOrient] eq "MX" && [$box yMin] == [$core yMin]}] "[$inst getName] south, MX, pins facing north"
        lappend south [list [$box xMin] $inst]
    }
}
verdict [expr {[llength $north] == 4 && [llength $south] == 4}] "four macros in each row"
set banks_in_order 1
foreach row [list $north $south] {
    set bank 0
    foreach entry [lsort -integer -index 0 $row] {
        regexp -nocase {bank\D{0,3}(\d)} [[lindex $entry 1] getName] -> index
        if {$index != $bank} {
            set banks_in_order 0
        }
        incr bank
    }
}
verdict $banks_in_order "banks 0 to 3 from west to east in both rows"

# Check the halos and the gaps between macros
set inside 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[overlaps $box [expr {[$mbox xMin] - $halo}] [expr {[$mbox yMin] - $halo}] [expr {[$mbox xMax] + $halo}] [expr {[$mbox yMax] + $halo}]]} {
            incr inside
        }
    }
}
verdict [expr {$inside == 0}] "no cell within 20 um of a macro ($inside found)"
set hard 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        incr hard
    }
}
verdict [expr {$hard >= 4}] "$hard hard blockages between the macros of a row"

# Check that each macro's read data is captured beside its pins
# Antenna diodes on those nets carry no data and are not loads here.
set far {}
foreach macro $macros {
    set box [$macro getBBox]
    set edge [expr {[$macro getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm || [[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            set cell [[$load getInst] getBBox]
            set distance [expr {abs(([$cell yMin] + [$cell yMax]) / 2 - $edge)}]
            if {![string match sg13g2_*df* [[[$load getInst] getMaster] getName]] || $distance > 50 * $dbu} {
                lappend far "[[$load getInst] getName] [format %.0f [microns $distance]] um"
            }
        }
    }
}
verdict [expr {[llength $far] == 0}] "read data captured by a register within 50 um of each macro[expr {[llength $far] ? ": [llength $far] not, [lrange $far 0 4]" : ""}]"

# Check region densities before the clock tree
set columns [lsort -integer -index 0 $north]
set bank0 [[lindex $columns 0 1] getBBox]
set bank1 [[lindex $columns 1 1] getBBox]
set bank2 [[lindex $columns 2 1] getBBox]
set bank3 [[lindex $columns 3 1] getBBox]
set band_bottom [expr {[[[lindex [lsort -integer -index 0 $south] 0 1] getBBox] yMax] + $halo}]
set band_top [expr {[$bank0 yMin] - $halo}]
set regions [list \
    "west end" [$core xMin] [$core yMin] [expr {[$bank0 xMin] - $halo}] [$core yMax] \
    "band at banks 0 and 1" [expr {[$bank0 xMin] - $halo}] $band_bottom [expr {[$bank1 xMax] + $halo}] $band_top \
    "centre" [expr {[$bank1 xMax] + $halo}] [$core yMin] [expr {[$bank2 xMin] - $halo}] [$core yMax] \
    "band at banks 2 and 3" [expr {[$bank2 xMin] - $halo}] $band_bottom [expr {[$bank3 xMax] + $halo}] $band_top]
foreach {name x0 y0 x1 y1} $regions {
    set area 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
        }
    }
    set free [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
    verdict [expr {$area / $free <= 0.65}] [format "%s %.0f x %.0f um at %.0f%%, at most 65%%" $name \
        [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] [expr {100 * $area / $free}]]
}

# Check pin sides
set handle [open $::env(ORIOLE_PINS)]
set listed {}
while {[gets $handle line] >= 0} {
    if {![string match "#*" $line] && [llength $line] == 2} {
        lappend listed $line
    }
}
close $handle
set misplaced {}
foreach entry $listed {
    lassign $entry edge name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend misplaced "$name (missing)"
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
        north { set ok [expr {[$box yMax] == [$die yMax] && $x > [$bank1 xMax] && $x < [$bank2 xMin]}] }
        south { set ok [expr {[$box yMin] == [$die yMin] && $x > [$bank1 xMax] && $x < [$bank2 xMin]}] }
        west { set ok [expr {[$box xMin] == [$die xMin] && $y >= $band_bottom && $y <= $band_top}] }
        default { set ok 0 }
    }
    if {!$ok} {
        lappend misplaced "$name (not $edge)"
    }
}
verdict [expr {[llength $listed] > 0 && [llength $misplaced] == 0}] \
    "[llength $listed] pins on their edges[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

# Check supply and signal layers
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set supply_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
verdict [expr {![dict exists $supply_layers TopMetal2]}] "grid layers [lsort [dict keys $supply_layers]], none on TopMetal2"
set pin_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set pin_layers [$bterm getSigType] [[$box getTechLayer] getName] 1
        }
    }
}
verdict [expr {[dict keys [dict get $pin_layers POWER]] eq $locked_supply && [dict keys [dict get $pin_layers GROUND]] eq $locked_supply}] \
    "supply pins on $locked_supply"
set top [[[ord::get_db] getTech] findLayer $locked_layer]
set high 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
            incr high
        }
    }
}
foreach name [dict keys [dict get $pin_layers SIGNAL]] {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {[$layer getRoutingLevel] > [$top getRoutingLevel]} {
        incr high
    }
}
verdict [expr {$high == 0}] "no signal pin or wire above $locked_layer"

# Check scan flops and chains
set plain 0
set flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} {
        incr plain
    } elseif {[string match sg13g2_sdf* $master]} {
        lappend flops $inst
    }
}
verdict [expr {$plain == 0}] "[llength $flops] scan flops, $plain plain flops left"
set chain_count 0
set chain_problems {}
set domains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] || [llength [[$bterm getNet] getITerms]] == 0} {
        continue
    }

    # Find each flop's clock domain once, from the functional constraints
    if {![dict size $domains]} {
        set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
        read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
        read_sdc flow/oriole_qm_func.sdc
        foreach clock {core_clk line_clk lan_clk apb_clk} {
            foreach cell [all_registers -clock $clock] {
                dict set domains [get_full_name $cell] $clock
            }
        }
    }

    # Follow the chain from its input through each flop's SCD and Q
    # Buffers and delay cells that repair put on a link are passed through,
    # and only toward a scan input.
    set net [$bterm getNet]
    set length 0
    set clocks {}
    while {$net ne "NULL" && $length <= 5000} {
        set flop [scan_load $net]
        if {$flop eq "NULL"} {
            break
        }
        incr length
        set name [string map {\\ ""} [$flop getName]]
        if {[dict exists $domains $name]} {
            dict set clocks [dict get $domains $name] 1
        }
        set net [[$flop findITerm Q] getNet]
    }
    if {$length} {
        incr chain_count
    }
    if {$length > 800 || [dict size $clocks] != 1} {
        lappend chain_problems "chain $index: $length flops in [dict keys $clocks]"
    }
}
if {$chain_count} {
    verdict [expr {[llength $chain_problems] == 0}] "$chain_count chains of at most 800 flops in one domain each $chain_problems"
} else {
    puts "note  the scan chains are not stitched yet"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all targets met"
