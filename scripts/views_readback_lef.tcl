# Readback of the abstract

proc verdict {passed text} {
    puts "readback: [expr {$passed ? "PASS" : "FAIL"}] lef $text"
}

# Read the kit's technology and the abstract
puts "readback: lef, reading $::env(READBACK_TECH_LEF)"
read_lef $::env(READBACK_TECH_LEF)
puts "readback: lef, reading $::env(READBACK_LEF)"
read_lef -library $::env(READBACK_LEF)
set master [[ord::get_db] findMaster oriole_qm]
if {$master eq "NULL"} {
    verdict 0 "the abstract holds no macro oriole_qm"
    puts "readback: done lef"
    exit
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}
set width [$master getWidth]
set height [$master getHeight]

# Read the pin order
set expected {}
set handle [open $::env(READBACK_PINS)]
while {[gets $handle line] >= 0} {
    if {![string match "#*" $line] && [llength $line] == 2} {
        dict set expected [lindex $line 1] [lindex $line 0]
    }
}
close $handle

# Write every pin and obstruction shape for the layout readback
set shapes [open $::env(READBACK_SHAPES) w]
puts $shapes "outline\t-\t-\t0\t0\t[microns $width]\t[microns $height]"
set supply_layers {}
set misplaced {}
set found {}
set centres {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            puts $shapes "pin\t$name\t$layer\t[microns [$box xMin]]\t[microns [$box yMin]]\t[microns [$box xMax]]\t[microns [$box yMax]]"
            if {$type in {POWER GROUND}} {
                dict set supply_layers $name $layer 1
                continue
            }
            dict incr found $name
            dict set centres $name [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]

            # Check the edge and the layer that the pin order gives
            if {![dict exists $expected $name]} {
                lappend misplaced "$name outside the pin order"
                continue
            }
            set edge [dict get $expected $name]
            switch $edge {
                north { set ok [expr {[$box yMax] == $height && $layer eq "Metal2"}] }
                south { set ok [expr {[$box yMin] == 0 && $layer eq "Metal2"}] }
                west { set ok [expr {[$box xMin] == 0 && $layer eq "Metal3"}] }
                east { set ok [expr {[$box xMax] == $width && $layer eq "Metal3"}] }
                default { set ok 0 }
            }
            if {!$ok} {
                lappend misplaced "$name on $layer at [microns [$box xMin]] [microns [$box yMin]] for $edge"
            }
        }
    }
}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    puts $shapes "obstruction\t-\t$layer\t[microns [$box xMin]]\t[microns [$box yMin]]\t[microns [$box xMax]]\t[microns [$box yMax]]"
}
close $shapes

# Judge the outline, class and pins
verdict [expr {[$master isBlock] && $width > 0 && $height > 0}] \
    "[$master getType] oriole_qm, [microns $width] x [microns $height] um"
foreach name [dict keys $expected] {
    if {![dict exists $found $name]} {
        lappend misplaced "$name missing"
    } elseif {[dict get $found $name] != 1} {
        lappend misplaced "$name with [dict get $found $name] shapes"
    }
}
set placed [expr {[dict size $expected] - [llength [lsort -unique [lmap entry $misplaced {lindex $entry 0}]]]}]
verdict [expr {[dict size $expected] > 0 && [llength $misplaced] == 0}] \
    "$placed of [dict size $expected] signal pins on their edges, Metal2 north and south, Metal3 west[expr {[llength $misplaced] ? ", but [join [lrange $misplaced 0 2] {, }]" : ""}]"

# Judge the order along each edge
# The flow keeps each edge's pins in the order of the file, in either
# direction along the edge.
set unordered {}
foreach edge {north south west east} {
    set steps {}
    set previous {}
    dict for {name side} $expected {
        if {$side ne $edge || ![dict exists $centres $name]} {
            continue
        }
        lassign [dict get $centres $name] x y
        set position [expr {$edge in {north south} ? $x : $y}]
        if {$previous ne ""} {
            lappend steps [expr {$position > $previous ? 1 : ($position < $previous ? -1 : 0)}]
        }
        set previous $position
    }
    set directions [lsort -unique $steps]
    if {[llength $directions] > 1 || $directions eq "0"} {
        lappend unordered $edge
    }
}
verdict [expr {[llength $unordered] == 0}] "pins in the order of the pin order file[expr {[llength $unordered] ? ", except on the [join $unordered { and }] edge" : ""}]"

# Judge the supply pins
set supplies [lsort [dict keys $supply_layers]]
set layers [lsort -unique [concat {*}[lmap name $supplies {dict keys [dict get $supply_layers $name]}]]]
verdict [expr {[llength $supplies] == 2 && $layers eq "TopMetal1"}] "supply pins [join $supplies {, }] on [join $layers {, }]"

# Judge TopMetal2, which is the chip's
set high {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] in {TopMetal2 TopVia2}} {
                lappend high [$mterm getName]
            }
        }
    }
}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] in {TopMetal2 TopVia2}} {
        lappend high obstruction
    }
}
verdict [expr {[llength $high] == 0}] "nothing on TopMetal2[expr {[llength $high] ? ": [lsort -unique $high]" : ""}]"
puts "readback: done lef"
