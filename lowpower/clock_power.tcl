# Clock power ECO on the routed 1.1 design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set db [ord::get_db]

# Read 1.1's extraction, with sign-off's capacitance scale per corner
foreach {corner scale} [list slow $::env(ORIOLE_RC_SLOW_CAP_SCALE) fast $::env(ORIOLE_RC_FAST_CAP_SCALE)] {
    set channel [open $::env(ORIOLE_ECO_SPEF)]
    set text [read $channel]
    close $channel
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
        error "ECO: $::env(ORIOLE_ECO_SPEF) has no single '*C_UNIT 1 PF' line to scale"
    }
    set spef $::env(RESULTS_DIR)/start_$corner.spef
    set channel [open $spef w]
    puts -nonewline $channel $text
    close $channel
    read_spef -corner $corner $spef
}

proc slack_report {label} {
    foreach corner {slow fast} {
        puts [format "ECO %s: %s corner, setup WNS %.3f ns, hold WNS %.3f ns" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
}
slack_report before

# Walk the clock network from each clock port
# Each cell that passes the clock on is recorded with the cells that it
# drives, and whether a clock gate lies between it and its port. Any other
# cell on a clock net counts as a register.
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set tree_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ports {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        foreach source [get_property $clock sources] {
            lappend ports [get_full_name $source]
        }
    }
}
set cells [dict create]
set queue {}
foreach port [lsort -unique $ports] {
    lappend queue [list [[$block findBTerm $port] getNet] "" 0]
}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parent gated
    set sinks {registers 0 macros 0 gates 0}
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            dict incr sinks macros
        } elseif {$master in $gate_masters && $pin eq "CLK"} {
            dict incr sinks gates
            lappend children $inst
        } elseif {$master in $tree_masters} {
            lappend children $inst
        } else {
            dict incr sinks registers
        }
    }
    if {$parent ne ""} {
        dict set cells [$parent getName] [dict create inst $parent gated $gated sinks $sinks children $children]
    }
    foreach child $children {
        set below [expr {$gated || [[$child getMaster] getName] in $gate_masters}]
        foreach iterm [$child getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [list [$iterm getNet] $child $below]
            }
        }
        if {![dict exists $cells [$child getName]]} {
            dict set cells [$child getName] [dict create inst $child gated $below \
                sinks {registers 0 macros 0 gates 0} children {}]
        }
    }
}

# Count each cell's levels above its sinks
# A clock gate is a sink of the tree above it. A dummy load drives nothing
# and counts for no level.
proc height {name} {
    global cells gate_masters
    if {[dict exists $cells $name height]} {
        return [dict get $cells $name height]
    }
    set inst [dict get $cells $name inst]
    set levels 0
    if {[[$inst getMaster] getName] ni $gate_masters} {
        set sinks [dict get $cells $name sinks]
        if {[dict get $sinks registers] + [dict get $sinks macros] + [dict get $sinks gates] > 0} {
            set levels 1
        }
        foreach child [dict get $cells $name children] {
            set below [height [$child getName]]
            if {$below > 0 && [[$child getMaster] getName] ni $gate_masters} {
                set levels [expr {max($levels, $below + 1)}]
            }
        }
    }
    dict set cells $name height $levels
    return $levels
}
foreach name [dict keys $cells] {
    height $name
}

# Choose the new size of each free-running clock buffer
# Leaves to flip-flops and clock gates become sg13g2_buf_4, which keeps
# their clock pins within the slew limit, and the level above becomes
# sg13g2_buf_8. Leaves to the macros become sg13g2_buf_8, so that the
# macros' clock pins keep a sharp edge. Gated branches switch rarely and
# keep their sizes, and dummy loads that drive nothing are removed.
# A leaf that drives clock gates takes ORIOLE_GATE_LEAF_MASTER where that is
# set: a gated branch has the gate and its own tree below the leaf, so a
# stronger leaf keeps its registers' clock edge nearer to the free-running
# registers' edge.
set gate_leaf sg13g2_buf_4
if {[info exists ::env(ORIOLE_GATE_LEAF_MASTER)]} {
    set gate_leaf $::env(ORIOLE_GATE_LEAF_MASTER)
    if {[$db findMaster $gate_leaf] eq "NULL"} {
        error "ECO: ORIOLE_GATE_LEAF_MASTER names no cell: $gate_leaf"
    }
}
set resize [dict create]
set removed {}
dict for {name cell} $cells {
    set inst [dict get $cell inst]
    set master [[$inst getMaster] getName]
    set levels [dict get $cell height]
    if {[dict get $cell gated]} {
        continue
    } elseif {$levels == 0 && [string match clkload* $name] && $master in {sg13g2_buf_8 sg13g2_buf_16}} {
        lappend removed $inst
    } elseif {$master ne "sg13g2_buf_16"} {
        continue
    } elseif {$levels == 1 && [dict get $cell sinks macros] > 0} {
        dict set resize $name sg13g2_buf_8
    } elseif {$levels == 1 && [dict get $cell sinks gates] > 0} {
        dict set resize $name $gate_leaf
    } elseif {$levels == 1} {
        dict set resize $name sg13g2_buf_4
    } elseif {$levels == 2} {
        dict set resize $name sg13g2_buf_8
    }
}

# Delay the macros' branches with the flip-flops'
# The smaller leaves put about 0.1 ns on each flip-flop branch at the slow
# corner, so the last buffer of each macro delay chain becomes a delay cell
# that adds as much, and the macros keep their lead on the flip-flops.
dict for {name cell} $cells {
    if {[dict get $cell gated] || [dict get $cell sinks macros] == 0} {
        continue
    }
    set input [[dict get $cell inst] findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_buf_1"} {
        error "ECO: the macro leaf $name is not driven by a delay chain's sg13g2_buf_1"
    }
    dict set resize [[$driver getInst] getName] sg13g2_dlygate4sd1_1
}
set by_master [dict create]
dict for {name master} $resize {
    dict incr by_master $master
}
puts "ECO: [dict size $cells] clock cells, [dict size $resize] to resize ($by_master), [llength $removed] dummy loads to remove"

# Keep every 1.1 cell in its place
# Fillers give way, and only the delay cells, which are wider than the
# buffers that they replace, may move.
remove_fillers
set start_cells [llength [$block getInsts]]
set kept {}
set start_names [dict create]
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $removed} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
global_route -start_incremental

# Resize and remove, and note each net that loses or moves a pin
set touched [dict create]
proc touch {inst} {
    global touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set grown {}
dict for {name master_name} $resize {
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    touch $inst
    if {[$master getWidth] > [[$inst getMaster] getWidth]} {
        lappend grown $inst
    }
    $inst swapMaster $master
}
foreach inst $removed {
    touch $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
}
foreach inst $grown {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement
slack_report resized

# Repair hold only where the smaller leaves opened a miss
if {[sta::worst_slack -min -corner fast] < $::env(ORIOLE_ECO_HOLD_MARGIN) ||
        [sta::worst_slack -min -corner slow] < $::env(ORIOLE_ECO_HOLD_MARGIN)} {
    set before_repair [llength [$block getInsts]]
    repair_timing -hold -hold_margin $::env(ORIOLE_ECO_HOLD_MARGIN) -setup_margin 0.0
    detailed_placement
    check_placement
    puts "ECO: [expr {[llength [$block getInsts]] - $before_repair}] hold buffers added"
    slack_report repaired
}

# Diodes at the macro pins, where the stage is asked for them
# Hold repair can put a buffer between a diode and its macro pin, so the
# diodes that are missing are added again (hooks/macro_diodes.tcl), with
# every other cell in its place.
if {[info exists ::env(ORIOLE_MACRO_DIODES)]} {
    source [file join $::env(ORIOLE_FLOW_DIR) hooks macro_diodes.tcl]
    set diodes [macro_diodes_add]
    macro_diodes_place $diodes
    check_placement
    macro_diodes_report "clock stage" $diodes
}

# Unroute every net whose pins changed
# Nets that hold repair added or split hold a cell that 1.1 did not have.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set changed [dict exists $touched [$net getName]]
    foreach iterm [$net getITerms] {
        if {![dict exists $start_names [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    if {!$changed} {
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
# The 1.1 cells are locked while antenna repair places its diodes.
detailed_route -output_drc $::env(REPORTS_DIR)/lowpower_route_drc.rpt -verbose 1
foreach inst $kept {
    $inst setPlacementStatus LOCKED
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/lowpower_route_drc.rpt -verbose 1
}
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
puts "ECO: [expr {[llength [$block getInsts]] - $start_cells}] cells added, antenna diodes and hold buffers included"
if {[info exists ::env(ORIOLE_MACRO_DIODES)]} {
    macro_diodes_report "clock stage, routed" {}
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
