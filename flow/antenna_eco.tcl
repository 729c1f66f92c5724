# Antenna ECO on the routed design: a diode joined on the pin's own layer
# to each SRAM input whose estimated antenna ratio is over the aim
#
# The estimate (hooks/macro_antenna.tcl) follows the kit's deck: a diode or
# a driver counts only from the metal that joins it. Each round adds a
# diode under the lowest wires of each SRAM input over the aim, routes the
# nets on macro pins and ports again, and estimates again, up to three
# rounds. Every cell stays in its place.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
source [file join $::env(ORIOLE_FLOW_DIR) hooks macro_antenna.tcl]
set block [ord::get_db_block]
set values [macro_antenna_lef_values $::env(ADDITIONAL_LEFS)]

remove_fillers
set start_cells [llength [$block getInsts]]
set kept {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}

set added {}
for {set round 1} {$round <= 3} {incr round} {
    set estimates [macro_antenna_estimate $block $values]
    set over [macro_antenna_report "round $round" $estimates $::env(REPORTS_DIR)/macro_antenna_$round.txt]
    if {![llength $over]} {
        break
    }
    global_route -start_incremental
    set diodes [macro_antenna_add $block $over]
    if {![llength $diodes]} {
        global_route -end_incremental
        break
    }
    foreach diode $diodes {
        $diode setPlacementStatus LOCKED
        lappend kept $diode
        lappend added $diode
    }
    global_connect

    # Nets on a macro pin or a port are routed again, because the router
    # cannot read back its own wires to those off-grid pins (DRT-1010).
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set edge [expr {[llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set edge 1
            }
        }
        if {!$edge} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "Antenna ECO, round $round: [llength $diodes] diodes added, $rerouted nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/antenna_route_drc.rpt -verbose 1
}
set estimates [macro_antenna_estimate $block $values]
set over [macro_antenna_report routed $estimates $::env(REPORTS_DIR)/macro_antenna.txt]
puts "Antenna ECO: [llength $added] diodes added, [llength $over] SRAM inputs still over the aim"

# The standard cells' antenna rule, which check_antennas sees, with every
# cell locked while repair_antennas places its diodes
for {set repair 0} {$repair < 3 && [check_antennas]} {incr repair} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/antenna_route_drc.rpt -verbose 1
}
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
puts "Antenna ECO: [expr {[llength [$block getInsts]] - $start_cells}] cells added"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
