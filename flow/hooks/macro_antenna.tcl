# Antenna ratios of the SRAM inputs in the routed layout
#
# The kit's antenna rule, read strictly, counts a diode or a driver only
# from the metal that joins it: at each metal layer, the wires that join a
# gate on that layer and those below it must reach a diode or a driver, or
# their area, summed over those layers, over the gate area must stay within
# the limit. The SRAM's own wire to its gates (its ANTENNAPARTIALMETALAREA)
# takes up to 42% of the limit (A_ADDR[3]), and an SRAM input whose diode
# the router joins only through a higher metal can break the rule while
# OpenROAD's check_antennas passes it.
#
# macro_antenna_estimate walks each SRAM input's routed wire, layer by
# layer from the pin's own, and estimates that ratio as the kit's deck does:
# on each layer below the first whose piece reaches a diode or an output,
# (the partial metal areas of the SRAM inputs in the piece + the area of its
# wires) / those inputs' gate areas, both from the SRAM's LEF. Vias, and the
# gates of standard cells in the piece, are left out.
# macro_antenna_add puts a diode under the lowest wire of that piece, with
# its pin under the wire's centre line, in the free site nearest the SRAM
# pin, so that the next route joins it on the pin's own layer; where no row
# lies under the piece, in the nearest row to it.

set ::macro_antenna_limit 200.0
set ::macro_antenna_aim 180.0
set ::macro_antenna_master sg13g2_antennanp

# {master {pin {gate partial}}} from each LEF's macros: the input pins' gate
# area and partial metal area, in um2, summed over their layers
proc macro_antenna_lef_values {lefs} {
    set values [dict create]
    foreach lef $lefs {
        set channel [open $lef]
        set macro ""
        set pin ""
        while {[gets $channel line] >= 0} {
            set words [regexp -inline -all {\S+} $line]
            switch -- [lindex $words 0] {
                MACRO {
                    set macro [lindex $words 1]
                }
                PIN {
                    set pin [lindex $words 1]
                }
                END {
                    if {[lindex $words 1] eq $pin} {
                        set pin ""
                    } elseif {[lindex $words 1] eq $macro} {
                        set macro ""
                    }
                }
                ANTENNAGATEAREA - ANTENNAPARTIALMETALAREA {
                    if {$macro eq "" || $pin eq ""} {
                        continue
                    }
                    if {![string is double -strict [lindex $words 1]]} {
                        close $channel
                        error "Macro antenna: unparsed line in $lef: $line"
                    }
                    set key [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "partial"}]
                    set old 0.0
                    if {[dict exists $values $macro $pin $key]} {
                        set old [dict get $values $macro $pin $key]
                    }
                    dict set values $macro $pin $key [expr {$old + [lindex $words 1]}]
                }
            }
        }
        close $channel
    }
    return $values
}

# The lowest routing level of a pin's shapes
proc macro_antenna_pin_level {iterm} {
    set level 99
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
                set level [expr {min($level, [$layer getRoutingLevel])}]
            }
        }
    }
    return $level
}

# {gate partial} of an SRAM input from the LEF's values
proc macro_antenna_pin_values {values iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $values $master $pin gate] || [dict get $values $master $pin gate] <= 0} {
        error "Macro antenna: no gate area for $master/$pin in the LEF"
    }
    set partial 0.0
    if {[dict exists $values $master $pin partial]} {
        set partial [dict get $values $master $pin partial]
    }
    return [list [dict get $values $master $pin gate] $partial]
}

# The items of a net: {kind low high xMin yMin xMax yMax iterm}, where kind
# is wire, via, gate (an SRAM input), protect (a diode or an output) or
# other (a standard cell's input), and low and high are routing levels
proc macro_antenna_items {net} {
    set items {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set step [odb::new_dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [odb::dbWirePathShape_shape_get $step]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend items [list via [[$via getBottomLayer] getRoutingLevel] \
                        [[$via getTopLayer] getRoutingLevel] {*}$box NULL]
                } else {
                    set level [[$shape getTechLayer] getRoutingLevel]
                    lappend items [list wire $level $level {*}$box NULL]
                }
            }
        }
        odb::delete_dbWirePathShape $step
        odb::delete_dbWirePath $path
        odb::delete_dbWirePathItr $paths
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] && [$iterm isInputSignal]} {
            set kind gate
        } elseif {[$iterm isOutputSignal] || [$master getName] eq $::macro_antenna_master} {
            set kind protect
        } else {
            set kind other
        }
        set level [macro_antenna_pin_level $iterm]
        set box [$iterm getBBox]
        lappend items [list $kind $level $level [$box xMin] [$box yMin] [$box xMax] [$box yMax] $iterm]
    }
    return $items
}

# The indices of the items that join item start through items whose levels
# lie at or below level
proc macro_antenna_piece {items start level} {
    set active {}
    set index 0
    foreach item $items {
        if {[lindex $item 2] <= $level} {
            lappend active $index
        }
        incr index
    }
    set seen [dict create $start 1]
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue i]
        lassign [lindex $items $i] - il ih ix0 iy0 ix1 iy1
        foreach j $active {
            if {[dict exists $seen $j]} {
                continue
            }
            lassign [lindex $items $j] - jl jh jx0 jy0 jx1 jy1
            if {$jl > $ih || $il > $jh} {
                continue
            }
            # A via joins its two metals only: wires meet on a shared level.
            if {!($il == $jl || $il == $jh || $ih == $jl || $ih == $jh)} {
                continue
            }
            if {$jx0 <= $ix1 && $ix0 <= $jx1 && $jy0 <= $iy1 && $iy0 <= $jy1} {
                dict set seen $j 1
                lappend queue $j
            }
        }
    }
    return [dict keys $seen]
}

# For each SRAM input: {net pin ratio level wires}, the estimated worst
# ratio over the layers below the first whose piece reaches a diode or an
# output, the level where that worst ratio lies, and for each of those
# layers from the pin's own, the wire items of the pin's piece. A pin with no gate
# area in the LEF is an error, since its ratio cannot be estimated.
proc macro_antenna_estimate {block values} {
    set results {}
    set top 0
    foreach layer [[[ord::get_db] getTech] getLayers] {
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set items [macro_antenna_items $net]
        set index 0
        foreach item $items {
            if {[lindex $item 0] ne "gate"} {
                incr index
                continue
            }
            set iterm [lindex $item 7]
            set pin [[$iterm getMTerm] getName]
            set worst 0.0
            set worst_level [lindex $item 1]
            set wires {}
            for {set level [lindex $item 1]} {$level <= $top} {incr level} {
                set piece [macro_antenna_piece $items $index $level]
                set protected 0
                set area 0.0
                set gate 0.0
                set level_wires {}
                foreach j $piece {
                    lassign [lindex $items $j] kind low high x0 y0 x1 y1 joined
                    if {$kind eq "protect"} {
                        set protected 1
                    } elseif {$kind eq "gate"} {
                        lassign [macro_antenna_pin_values $values $joined] joined_gate joined_partial
                        set gate [expr {$gate + $joined_gate}]
                        set area [expr {$area + $joined_partial}]
                    } elseif {$kind eq "wire"} {
                        set area [expr {$area + [ord::dbu_to_microns [expr {$x1 - $x0}]] *
                            [ord::dbu_to_microns [expr {$y1 - $y0}]]}]
                        lappend level_wires [lindex $items $j]
                    }
                }
                if {$protected} {
                    break
                }
                lappend wires $level_wires
                set ratio [expr {$area / $gate}]
                if {$ratio > $worst} {
                    set worst $ratio
                    set worst_level $level
                }
            }
            lappend results [list $net [[$iterm getInst] getName]/$pin $worst $worst_level $wires]
            incr index
        }
    }
    return $results
}

# The free spans of each row, after the cells placed in it: a dict from the
# row's name to {row {xMin xMax} ...} of the cells' boxes, sorted
proc macro_antenna_rows {block} {
    set rows [dict create]
    set by_y [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend by_y [$box yMin] $row
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[dict exists $by_y [$box yMin]]} {
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    return [list $by_y $taken]
}

# Whether the span x0..x1 of the row at y is inside a row and free
proc macro_antenna_free {rows y x0 x1} {
    lassign $rows by_y taken
    if {![dict exists $by_y $y]} {
        return {}
    }
    set inside {}
    foreach row [dict get $by_y $y] {
        set box [$row getBBox]
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
            set inside $row
        }
    }
    if {$inside eq ""} {
        return {}
    }
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
                return {}
            }
        }
    }
    return $inside
}

# Add a diode for each given estimate at the first of its candidate places
# (macro_antenna_points) that has a free site with the diode's pin on the
# wire's centre line, and return the new diodes
proc macro_antenna_add {block estimates} {
    set db [ord::get_db]
    set master [$db findMaster $::macro_antenna_master]
    if {$master eq "NULL"} {
        error "Macro antenna: no master $::macro_antenna_master"
    }
    # The diode's pin spans about 0.38 to 1.05 um of its width.
    set pin_low [ord::microns_to_dbu 0.45]
    set pin_high [ord::microns_to_dbu 0.95]
    set width [$master getWidth]
    set rows [macro_antenna_rows $block]
    lassign $rows by_y
    set index 0
    set added {}
    foreach estimate $estimates {
        lassign $estimate net pin ratio level wires
        set macro_pin [macro_antenna_pin_box $block $pin]
        set px [expr {([lindex $macro_pin 0] + [lindex $macro_pin 2]) / 2}]
        set py [expr {([lindex $macro_pin 1] + [lindex $macro_pin 3]) / 2}]
        set points [macro_antenna_points $wires $by_y $px $py]
        set placed ""
        foreach point $points {
            lassign $point - - - x y
            foreach row [dict get $by_y $y] {
                set box [$row getBBox]
                set site [[$row getSite] getWidth]
                # Site-aligned origins that put x within the diode's pin
                set first [expr {[$box xMin] + (($x - $pin_high - [$box xMin] + $site - 1) / $site) * $site}]
                for {set origin $first} {$origin + $pin_low <= $x} {incr origin $site} {
                    set found [macro_antenna_free $rows $y $origin [expr {$origin + $width}]]
                    if {$found ne ""} {
                        set placed [list $found $origin $y]
                        break
                    }
                }
                if {$placed ne ""} {
                    break
                }
            }
            if {$placed ne ""} {
                break
            }
        }
        if {$placed eq ""} {
            puts "Macro antenna: no free site under the wire of $pin ([$net getName])"
            continue
        }
        lassign $placed row origin y
        while {[$block findInst macro_antenna_diode_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master macro_antenna_diode_$index]
        $diode setOrient [$row getOrient]
        $diode setLocation $origin $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lassign $rows by_y taken
        dict lappend taken $y [list $origin [expr {$origin + $width}]]
        set rows [list $by_y $taken]
        lappend added $diode
        puts [format "Macro antenna: diode %s for %s (%s) at %.2f %.2f, %.1f um from the pin" \
            [$diode getName] $pin [$net getName] [ord::dbu_to_microns $origin] [ord::dbu_to_microns $y] \
            [ord::dbu_to_microns [expr {abs($origin - $px) + abs($y - $py)}]]]
    }
    return $added
}

# Candidate places for a diode's pin along the wires of a pin's piece: one
# for each row and wire of a vertical wire, and for each row and site of a
# horizontal one, within macro_antenna_reach um of the wire, as {gap level
# distance x y}, where gap is the distance from the row to the wire, level
# counts the piece's layers from the pin's own, and distance is from the
# SRAM pin; sorted by gap, then level, then distance, so that a place under
# the lowest wire nearest the pin comes first
set ::macro_antenna_reach 30.0
proc macro_antenna_points {wires by_y px py} {
    set reach [ord::microns_to_dbu $::macro_antenna_reach]
    set points {}
    set level 0
    foreach level_wires $wires {
        foreach wire $level_wires {
            lassign $wire - - - x0 y0 x1 y1
            set vertical [expr {$y1 - $y0 >= $x1 - $x0}]
            dict for {y rows} $by_y {
                set top [[[lindex $rows 0] getBBox] yMax]
                set middle [expr {($y + $top) / 2}]
                if {$vertical} {
                    set gap [expr {$top < $y0 ? $y0 - $top : ($y > $y1 ? $y - $y1 : 0)}]
                } else {
                    set centre [expr {($y0 + $y1) / 2}]
                    set gap [expr {$top < $centre ? $centre - $top : ($y > $centre ? $y - $centre : 0)}]
                }
                if {$gap > $reach} {
                    continue
                }
                if {$vertical} {
                    set xs [list [expr {($x0 + $x1) / 2}]]
                } else {
                    set site [[[lindex $rows 0] getSite] getWidth]
                    set xs {}
                    for {set x $x0} {$x <= $x1} {incr x $site} {
                        lappend xs $x
                    }
                }
                foreach x $xs {
                    lappend points [list $gap $level [expr {abs($x - $px) + abs($middle - $py)}] $x $y]
                }
            }
        }
        incr level
    }
    return [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $points]]]
}

# The box of an SRAM pin named instance/pin
proc macro_antenna_pin_box {block name} {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set box [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Print the estimates over the aim and the worst, and write them all to a
# report; return those over the aim
proc macro_antenna_report {label estimates report} {
    set over {}
    set worst {}
    set channel [open $report w]
    puts $channel "# $label: estimated antenna ratio of each SRAM input (flow/hooks/macro_antenna.tcl)"
    puts $channel "# pin net ratio level"
    foreach estimate [lsort -real -decreasing -index 2 $estimates] {
        lassign $estimate net pin ratio level
        puts $channel [format "%s %s %.1f %d" $pin [$net getName] $ratio $level]
        if {$ratio > $::macro_antenna_aim} {
            lappend over $estimate
        }
        if {$worst eq ""} {
            set worst $estimate
        }
    }
    close $channel
    if {$worst ne ""} {
        lassign $worst net pin ratio level
        puts [format "Macro antenna, %s: %d SRAM inputs, %d over the aim of %.0f; worst %.1f at %s (%s), level %d" \
            $label [llength $estimates] [llength $over] $::macro_antenna_aim $ratio $pin [$net getName] $level]
    }
    foreach estimate $over {
        lassign $estimate net pin ratio level
        puts [format "Macro antenna, %s: %s (%s) %.1f at level %d" $label $pin [$net getName] $ratio $level]
    }
    return $over
}
