# Route the changed nets of the metal-only ECO

# Read the patched design from its DEF
# The detailed router crashes on a database read from the .odb once nets are
# special (dbITerm::setAccessPoint), so this scratch session starts from the
# DEF, and only the changed nets' wires leave it.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_patched.def
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set changed {}
set channel [open $::env(RESULTS_DIR)/6_0_changed_nets.txt]
foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO route: no net $name"
    }
    lappend changed $net
}
close $channel
puts "ECO route: [llength $changed] changed nets"

# Window of the change, 40 um round the changed nets' cells
set margin [expr {40 * $dbu}]
set die [$block getDieArea]
set x_min [$die xMax]
set y_min [$die yMax]
set x_max [$die xMin]
set y_max [$die yMin]
foreach net $changed {
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x_min [expr {min($x_min, [$box xMin] - $margin)}]
        set y_min [expr {min($y_min, [$box yMin] - $margin)}]
        set x_max [expr {max($x_max, [$box xMax] + $margin)}]
        set y_max [expr {max($y_max, [$box yMax] + $margin)}]
    }
}
puts [format "ECO route: the window of the change is (%.1f %.1f) to (%.1f %.1f) um" \
    [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}] [expr {$x_max / double($dbu)}] [expr {$y_max / double($dbu)}]]

# Whether the box of a net's pins reaches the window
# A routed net keeps within a few tracks of that box.
proc near_change {net} {
    global x_min y_min x_max y_max dbu
    set slack [expr {10 * $dbu}]
    set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            lappend boxes {*}[$pin getBoxes]
        }
    }
    if {[llength $boxes] == 0} {
        return 0
    }
    set low_x [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set low_y [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set high_x [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set high_y [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    return [expr {$high_x + $slack >= $x_min && $low_x - $slack <= $x_max &&
        $high_y + $slack >= $y_min && $low_y - $slack <= $y_max}]
}

# Hold every other net
# The router moves the wires of neighbours, so every other signal net becomes
# special. Near the change its shapes become special wires, which the router
# keeps clear of. This session's database is thrown away.
set held 0
set copied 0
set copies [dict create]
set shapes 0
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $changed} {
        continue
    }
    $net setSpecial
    incr held
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    if {[near_change $net]} {
        set copy [odb::dbSWire_create $net ROUTED]
        dict set copies [$net getName] $copy
        incr copied
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    odb::dbSBox_create $copy $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
    }
    odb::dbWire_destroy $wire
}
# Copy the held nets' patches too, which the wire's paths leave out
set tech [ord::get_db_tech]
set channel [open $::env(RESULTS_DIR)/6_0_patches.txt]
foreach line [split [string trim [read $channel]] \n] {
    lassign $line name layer_name box_x_min box_y_min box_x_max box_y_max
    if {![dict exists $copies $name]} {
        continue
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "ECO route: patch of $name on an unknown layer $layer_name"
    }
    odb::dbSBox_create [dict get $copies $name] $layer $box_x_min $box_y_min $box_x_max $box_y_max NONE
    incr shapes
}
close $channel
puts "ECO route: $held nets held, $copied of them near the change with $shapes shapes, patches included"

# Route the changed nets on Metal2 and Metal3
# The detailed router of this OpenROAD takes its layers from
# set_routing_layers, and refuses -bottom_routing_layer and
# -top_routing_layer (DRT-0509). The global router takes the higher of the
# signal and clock ranges as its top layer, so both are set.
set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/metalfix_route_drc.rpt -verbose 1

# Mend antennas with jumpers only, since a diode would be a new cell
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -jumper_only
    detailed_route -output_drc $::env(REPORTS_DIR)/metalfix_route_drc.rpt -verbose 1
}
if {[check_antennas]} {
    error "ECO route: antenna violations remain after three rounds of jumpers"
}

write_def $::env(RESULTS_DIR)/6_0_routed.def
