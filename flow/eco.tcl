# Setup, hold and electrical ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Read the routed wires' parasitics, scaled per corner
# The final stage's extraction of the same database is read back, because
# extracting in this session would drop the router's patches before the
# database is written again. Sign-off scales the capacitance of that one
# extraction for its slow and fast corners (maximum and minimum RC), so the
# ECO reads a copy for each corner with the same scale in its C_UNIT line.
proc scaled_spef {source target scale} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]
    if {$count != 1} {
        error "ECO: $source has no single '*C_UNIT 1 PF' line to scale"
    }
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
}
foreach {corner scale} [list slow $::env(ORIOLE_RC_SLOW_CAP_SCALE) fast $::env(ORIOLE_RC_FAST_CAP_SCALE)] {
    set spef $::env(RESULTS_DIR)/eco_$corner.spef
    scaled_spef $::env(ORIOLE_ECO_SPEF) $spef $scale
    read_spef -corner $corner $spef
    puts "ECO: $corner corner reads $spef, capacitance times $scale"
}

proc eco_report {label} {
    set hold [sta::worst_slack -min]
    set setup [sta::worst_slack -max]
    set cap [sta::max_capacitance_violation_count]
    set slew [sta::max_slew_violation_count]
    puts [format "ECO %s: setup WNS %.3f ns, hold WNS %.3f ns, %d capacitance and %d slew violations" \
        $label $setup $hold $cap $slew]
    foreach corner {slow fast} {
        puts [format "ECO %s: %s corner, setup WNS %.3f ns, hold WNS %.3f ns" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
    return [expr {$hold < $::env(ORIOLE_ECO_HOLD_MARGIN) || $setup < 0 || $cap > 0 || $slew > 0}]
}

# Record each net's pins, their cells and places
# A resized cell keeps its place but moves its pins, so the master counts.
proc net_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# An optional tighter transition limit for this session only
# A weak gate that drives a long wire can take over a nanosecond on a setup
# path without breaking the library's limit, and the setup repair does not
# always buffer it. With ORIOLE_ECO_MAX_SLEW set, the design repair buffers
# every net whose transition exceeds it. The constraints that the stage reads
# are written back unchanged, so later stages and sign-off keep their limits.
if {[info exists ::env(ORIOLE_ECO_MAX_SLEW)]} {
    set sdc_copy $::env(RESULTS_DIR)/6_1_fill.input.sdc
    file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $sdc_copy
    set_max_transition $::env(ORIOLE_ECO_MAX_SLEW) [current_design]
    puts "ECO: transition limit $::env(ORIOLE_ECO_MAX_SLEW) ns for this stage"
}

report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -format end -group_path_count 5
if {![eco_report before]} {
    puts "ECO: nothing to repair"
} else {
    # Repair on the extracted wires
    # Only new and resized cells may move, so that the untouched wiring
    # stays valid.
    set before [net_signatures $block]
    remove_fillers
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    set masters {}
    foreach inst $fixed {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_design -cap_margin 20 -slew_margin 20
    repair_timing -setup -setup_margin $::env(ORIOLE_ECO_SETUP_MARGIN) -repair_tns 100
    repair_timing -hold -hold_margin $::env(ORIOLE_ECO_HOLD_MARGIN) -setup_margin 0.0
    eco_report repaired
    # A resized cell may have grown into its neighbour, so it moves too.
    set resized 0
    foreach inst $fixed {
        if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
            $inst setPlacementStatus PLACED
            incr resized
        }
    }
    puts "ECO: $resized resized cells free to move"
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }

    # Unroute every net whose pins changed or moved
    # Nets on a macro pin or a port are unrouted too, because the router
    # cannot read back its own wires to those off-grid pins (DRT-1010).
    set after [net_signatures $block]
    set rerouted 0
    foreach net [$block getNets] {
        set name [$net getName]
        set edge [expr {[llength [$net getBTerms]] > 0}]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set edge 1
            }
        }
        if {[$net getSigType] in {POWER GROUND} || (!$edge && [dict exists $before $name] &&
                [dict get $before $name] eq [dict get $after $name])} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "ECO: $rerouted nets to route again"
    global_route -end_incremental

    # Route, repair antennas and fill
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {[info exists ::env(ORIOLE_ECO_MAX_SLEW)]} {
    file copy -force $sdc_copy $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}
