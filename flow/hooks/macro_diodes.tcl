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
# macro_diodes_add adds the diodes that are missing and returns them, so a
# later stage that inserts or moves cells on those nets can call it again.
# A diode of the net within macro_diodes_reach um of a pin counts as beside
# it, whichever step put it there.

set ::macro_diodes_master sg13g2_antennanp
set ::macro_diodes_reach 20.0

# The places that need a diode: {net x y} for each macro input pin, just
# outside the macro edge nearest the pin, and for each gate input that a
# macro output drives, at that pin
proc macro_diodes_targets {block} {
    set targets {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set outline [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend targets [list $net {*}[macro_diodes_outside $outline [$iterm getBBox]]]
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

# The point just outside the macro edge that is nearest to a pin's box
proc macro_diodes_outside {outline box} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gap [ord::microns_to_dbu 2.0]
    set sides [list \
        [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $gap}]] \
        [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $gap}]] \
        [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $y] \
        [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $gap}] $y]]
    return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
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

# Report the targets, the diodes added and the farthest diode, and return
# the number of targets that have no diode within reach
proc macro_diodes_report {label added} {
    set block [ord::get_db_block]
    set present [macro_diodes_present $block]
    set targets [macro_diodes_targets $block]
    set missing 0
    set farthest 0.0
    foreach target $targets {
        lassign $target net x y
        set nearest [macro_diodes_nearest $present $net $x $y]
        if {$nearest < 0 || $nearest > $::macro_diodes_reach} {
            incr missing
        } elseif {$nearest > $farthest} {
            set farthest $nearest
        }
    }
    puts [format "Macro diodes (%s): %d added, %d pins to protect, %d without a diode within %.0f um, nearest diode at most %.1f um away" \
        $label [llength $added] [llength $targets] $missing $::macro_diodes_reach $farthest]
    return $missing
}
