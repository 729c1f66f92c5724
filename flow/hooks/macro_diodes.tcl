# Antenna diodes at the macro pins
#
# OpenROAD's abstract of the SRAM macro gives no metal or gate inside it to
# the antenna check, so a net that joins a macro pin can break the kit's
# antenna rule in the GDS while check_antennas passes. The SRAM's own wire
# takes up to 41% of the ratio limit on its inputs, and repair_antennas
# does not protect them. A diode (sg13g2_antennanp) therefore stands beside
# each macro input and beside each gate that a macro output drives, so that
# a short wire on the lowest layers joins it to that pin wherever the router
# takes the rest of the net.
#
# No row lies under a macro's halo (20 um), so the place of a macro input's
# diode is the point in the nearest row outside the macro edge nearest to
# the pin, about 22 um from it; the place of a gate's diode is the gate's pin.
# A diode of the net within macro_diodes_reach um of that place counts as
# beside the pin, whichever step put it there. macro_diodes_add adds the
# diodes that are missing and returns them, so a later stage that inserts or
# moves cells on those nets can call it again.

set ::macro_diodes_master sg13g2_antennanp
set ::macro_diodes_reach 30.0

# The places that need a diode: {net x y} for each macro input pin, in the
# nearest row outside the macro edge nearest to the pin, and for each gate
# input that a macro output drives, at that pin
proc macro_diodes_targets {block} {
    set targets {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set outline [$macro getBBox]
        set sides [macro_diodes_sides $block $outline]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend targets [list $net {*}[macro_diodes_outside $outline $sides [$iterm getBBox]]]
            } elseif {[$iterm isOutputSignal]} {
                foreach sink [$net getITerms] {
                    set master [[$sink getInst] getMaster]
                    if {[$sink isInputSignal] && ![$master isBlock] &&
                            [$master getName] ne $::macro_diodes_master} {
                        set box [$sink getBBox]
                        lappend targets [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
                            [expr {([$box yMin] + [$box yMax]) / 2}]]
                    }
                }
            }
        }
    }
    return $targets
}

# For each edge of a macro outline, the coordinate 1 um inside the nearest
# row beyond it that faces the edge: {bottom y top y left x right x}, with
# an edge that no row faces left out
proc macro_diodes_sides {block outline} {
    set inset [ord::microns_to_dbu 1.0]
    set sides [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set across_x [expr {[$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin]}]
        set across_y [expr {[$box yMin] < [$outline yMax] && [$box yMax] > [$outline yMin]}]
        if {$across_x && [$box yMax] <= [$outline yMin]} {
            macro_diodes_nearer sides bottom [expr {[$box yMax] - $inset}] max
        } elseif {$across_x && [$box yMin] >= [$outline yMax]} {
            macro_diodes_nearer sides top [expr {[$box yMin] + $inset}] min
        } elseif {$across_y && [$box xMax] <= [$outline xMin]} {
            macro_diodes_nearer sides left [expr {[$box xMax] - $inset}] max
        } elseif {$across_y && [$box xMin] >= [$outline xMax]} {
            macro_diodes_nearer sides right [expr {[$box xMin] + $inset}] min
        }
    }
    return $sides
}

proc macro_diodes_nearer {name side value pick} {
    upvar $name sides
    if {![dict exists $sides $side] || ($pick eq "max" ? $value > [dict get $sides $side] : $value < [dict get $sides $side])} {
        dict set sides $side $value
    }
}

# The point in the nearest row outside the macro edge that is nearest to a
# pin's box, among the edges that a row faces
proc macro_diodes_outside {outline sides box} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set choices {}
    foreach {side distance px py} [list \
            bottom [expr {$y - [$outline yMin]}] $x {} \
            top [expr {[$outline yMax] - $y}] $x {} \
            left [expr {$x - [$outline xMin]}] {} $y \
            right [expr {[$outline xMax] - $x}] {} $y] {
        if {![dict exists $sides $side]} {
            continue
        }
        if {$px eq ""} {
            set px [dict get $sides $side]
        } else {
            set py [dict get $sides $side]
        }
        lappend choices [list $distance $px $py]
    }
    if {![llength $choices]} {
        error "Macro diodes: no row faces any edge of the macro at $outline"
    }
    return [lrange [lindex [lsort -integer -index 0 $choices] 0] 1 2]
}

# The diodes on each net, as {x y} of their centres
proc macro_diodes_present {block} {
    set present [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::macro_diodes_master} {
            continue
        }
        set iterm [$inst findITerm A]
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        dict lappend present [[$iterm getNet] getName] \
            [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $present
}

# The distance in um from a point to the nearest diode of its net, or -1
proc macro_diodes_nearest {present net x y} {
    set best -1
    if {[dict exists $present [$net getName]]} {
        foreach point [dict get $present [$net getName]] {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best < 0 || $distance < $best} {
                set best $distance
            }
        }
    }
    return [expr {$best < 0 ? -1 : [ord::dbu_to_microns $best]}]
}

# Add the missing diodes, placed but not yet legalized, and return them
proc macro_diodes_add {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::macro_diodes_master]
    if {$master eq "NULL"} {
        error "Macro diodes: no master $::macro_diodes_master"
    }
    set present [macro_diodes_present $block]
    set index 0
    set added {}
    foreach target [macro_diodes_targets $block] {
        lassign $target net x y
        set nearest [macro_diodes_nearest $present $net $x $y]
        if {$nearest >= 0 && $nearest <= $::macro_diodes_reach} {
            continue
        }
        while {[$block findInst macro_diode_$index] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master macro_diode_$index]
        $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        dict lappend present [$net getName] [list $x $y]
        lappend added $diode
    }
    return $added
}

# Legalize the new diodes with every other cell held in its place, and
# connect their supplies
proc macro_diodes_place {added} {
    set block [ord::get_db_block]
    set new [dict create]
    foreach inst $added {
        dict set new [$inst getName] 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_connect
}

# Report the targets, the diodes added and the distances to the nearest
# diode, and return the number of targets that have none within reach
proc macro_diodes_report {label added} {
    set block [ord::get_db_block]
    set present [macro_diodes_present $block]
    set targets [macro_diodes_targets $block]
    set missing 0
    set within 0.0
    set farthest 0.0
    foreach target $targets {
        lassign $target net x y
        set nearest [macro_diodes_nearest $present $net $x $y]
        if {$nearest < 0} {
            incr missing
            set farthest inf
        } elseif {$nearest > $::macro_diodes_reach} {
            incr missing
            if {$farthest ne "inf" && $nearest > $farthest} {
                set farthest $nearest
            }
        } elseif {$nearest > $within} {
            set within $nearest
        }
    }
    puts [format "Macro diodes (%s): %d added, %d pins to protect, %d with a diode within %.0f um of its place (at most %.1f um), %d farther%s" \
        $label [llength $added] [llength $targets] [expr {[llength $targets] - $missing}] $::macro_diodes_reach \
        $within $missing [expr {$missing ? " (the farthest [format %.1f $farthest] um)" : ""}]]
    return $missing
}
