# Counters ECO on the routed 1.0 design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
source $::env(ORIOLE_SPARES_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers whose next state changes
# The six core counts and the line drop count hold at 0xFFFF, and ID's
# revision bits 1:0 change from 01 to 10. Of the line count only bit 15
# changes (below).
set core_counters {drop_malformed drop_threshold drop_pages cut_packets empty_requests length_errors}
set planned {}
foreach counter $core_counters {
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend planned "u_regfile.$counter\[$bit\]"
    }
}
lappend planned "line_drop_gray\[15\]"
lappend planned "cfg_rdata\[0\]" "cfg_rdata\[1\]"

# Check the plan against the cones that synthesis changed
set channel [open $::env(ORIOLE_CHANGED_CONES)]
set changed {}
foreach line [split [read $channel] \n] {
    if {[regexp {^changed\s+register\s+(\S+)} $line -> name]} {
        lappend changed $name
    } elseif {[regexp {^changed\s} $line]} {
        error "ECO: the changed cones hold a point that is not a register: $line"
    }
}
close $channel
if {[lsort $changed] ne [lsort $planned]} {
    error "ECO: the changed cones ([llength $changed] registers) differ from the plan ([llength $planned])"
}
puts "ECO: [llength $planned] registers change, as synthesis of the patched RTL shows"

# Read 1.0's extraction, with sign-off's capacitance scale per corner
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

# Keep every 1.0 cell in its place
# Fillers give way, and only the cells added below may move.
remove_fillers
set start_cells [llength [$block getInsts]]
set kept {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [eco::net_pins $net]
}
global_route -start_incremental

# Hold the core counts at 0xFFFF
# A full count makes every next-state bit 1, whatever the old adder gives.
# Two copies of the full decode keep each fanout at eight.
foreach counter $core_counters {
    set flops {}
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend flops [eco::register "u_regfile.$counter\[$bit\]"]
    }
    set quarters {}
    for {set quarter 0} {$quarter < 4} {incr quarter} {
        set inputs {}
        foreach pin {A B C D} offset {0 1 2 3} {
            lappend inputs $pin [eco::net "u_regfile.$counter\[[expr {4 * $quarter + $offset}]\]"]
        }
        lassign [[lindex $flops [expr {4 * $quarter}]] getLocation] x y
        lappend quarters [eco::gate sg13g2_nand4_1 eco_${counter}_not_full_$quarter $x $y $inputs]
    }
    foreach half {0 1} {
        lassign [[lindex $flops [expr {8 * $half}]] getLocation] x y
        set full($half) [eco::gate sg13g2_nor4_1 eco_${counter}_full_$half $x $y \
            [list A [lindex $quarters 0] B [lindex $quarters 1] C [lindex $quarters 2] D [lindex $quarters 3]]]
    }
    for {set bit 0} {$bit < 16} {incr bit} {
        eco::gate_next_state [lindex $flops $bit] sg13g2_or2_1 eco_${counter}_next_$bit $full([expr {$bit / 8}])
    }
}

# Hold the line drop count at 0x8000, the Gray code of 0xFFFF
# From 0x8000 a drop takes 1.0's count to 0x0000, so only bit 15 changes: it
# stays 1 at the limit.
set flop [eco::register "line_drop_gray\[15\]"]
lassign [$flop getLocation] x y
set zeros {}
foreach {master first} {sg13g2_nor4_1 0 sg13g2_nor4_1 4 sg13g2_nor4_1 8 sg13g2_nor3_1 12} {
    set inputs {}
    foreach pin {A B C D} offset {0 1 2 3} {
        set bit [expr {$first + $offset}]
        if {$bit < 15} {
            lappend inputs $pin [eco::net "line_drop_gray\[$bit\]"]
        }
    }
    lappend zeros [eco::gate $master eco_line_drop_zero_$first $x $y $inputs]
}
set low_zero [eco::gate sg13g2_and4_1 eco_line_drop_low_zero $x $y \
    [list A [lindex $zeros 0] B [lindex $zeros 1] C [lindex $zeros 2] D [lindex $zeros 3]]]
set limit [eco::gate sg13g2_and2_1 eco_line_drop_limit $x $y [list A $low_zero B [eco::net "line_drop_gray\[15\]"]]]
eco::gate_next_state $flop sg13g2_or2_1 eco_line_drop_next_15 $limit

# Read ID revision 2 at address 0x000
# Bit 0 falls and bit 1 rises in the read data register, in the cycle that
# loads it from address 0x000.
set rdata0 [eco::register "cfg_rdata\[0\]"]
set rdata1 [eco::register "cfg_rdata\[1\]"]
lassign [$rdata0 getLocation] x y
set address_zero {}
foreach first {0 4 8} {
    set inputs {}
    foreach pin {A B C D} offset {0 1 2 3} {
        lappend inputs $pin [eco::net "cfg_addr\[[expr {$first + $offset}]\]"]
    }
    lappend address_zero [eco::gate sg13g2_nor4_1 eco_id_address_zero_$first $x $y $inputs]
}
set not_id [eco::gate sg13g2_nand4_1 eco_id_not_read $x $y \
    [list A [lindex $address_zero 0] B [lindex $address_zero 1] C [lindex $address_zero 2] D [eco::net u_regfile.reading]]]
set id [eco::gate sg13g2_inv_1 eco_id_read $x $y [list A $not_id]]
eco::gate_next_state $rdata0 sg13g2_and2_1 eco_id_next_0 $not_id
eco::gate_next_state $rdata1 sg13g2_or2_1 eco_id_next_1 $id
# Hold every 1.0 net that the changed logic loads to the Liberty fanout limit of 8
set buffers 0
foreach net [$block getNets] {
    if {[dict exists $before [$net getName]] && [dict get $before [$net getName]] ne [eco::net_pins $net]} {
        incr buffers [eco::limit_fanout $net 8]
    }
}
puts "ECO: $buffers nets buffered for fanout"
set patch_cells [llength $eco::added]
puts "ECO: $patch_cells cells of changed logic"

# Place a spare group in each tile that holds logic
# The tiles are 1/20 of the core's width and 1/5 of its height, so that no
# point of a tile lies more than 145 um from its centre.
set logic [eco::logic_cells]
set core [$block getCoreArea]
set columns 20
set rows 5
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]
set occupied [dict create]
foreach inst $logic {
    lassign [eco::centre $inst] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
    set row [expr {min($rows - 1, int(($y - [$core yMin]) / $tile_height))}]
    dict set occupied $column,$row 1
}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {[dict exists $occupied $column,$row]} {
            eco::spare_group [expr {int([$core xMin] + ($column + 0.5) * $tile_width)}] \
                [expr {int([$core yMin] + ($row + 0.5) * $tile_height)}]
        }
    }
}
puts "ECO: [llength $eco::groups] spare groups in the [dict size $occupied] tiles that hold logic"

# Legalize the added cells into free sites
# Cells already legal are locked, so that each round moves only new cells.
proc legalize_added {} {
    detailed_placement -max_displacement {400 200}
    foreach inst $eco::added {
        $inst setPlacementStatus LOCKED
    }
}
legalize_added

# Add a group at the farthest logic cell until every cell has one within 150 um
set limit_um 150.0
lassign [eco::farthest_cell $logic] distance inst
while {$distance > $limit_um} {
    puts [format "ECO: %s is %.1f um from the nearest group, so a group is added there" [$inst getName] $distance]
    eco::spare_group {*}[eco::centre $inst]
    legalize_added
    lassign [eco::farthest_cell $logic] distance inst
}
set spare_cells [expr {[llength $eco::added] - $patch_cells}]
puts [format "ECO: %d spare groups of %d cells, every logic cell within %.1f um of one" \
    [llength $eco::groups] $spare_cells $distance]
foreach inst [concat $kept $eco::added] {
    $inst setPlacementStatus PLACED
}
check_placement

# Repair only the added logic
# Every 1.0 cell and net is held, so that repair can size and buffer only
# the cells and nets that the ECO added.
foreach inst $kept {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[dict exists $before [$net getName]]} {
        $net setDoNotTouch 1
    }
}
slack_report edited
repair_design
repair_timing -setup -setup_margin $::env(ORIOLE_ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ORIOLE_ECO_HOLD_MARGIN) -setup_margin 0.0
slack_report repaired
foreach inst $kept {
    $inst setDoNotTouch 0
    $inst setPlacementStatus LOCKED
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement
puts "ECO: [expr {[llength [$block getInsts]] - $start_cells}] cells added in all"

# Unroute every net whose pins changed
# Nets on a macro pin or a port are unrouted too, as in 1.0's ECO, because
# the router cannot read back its own wires to those off-grid pins (DRT-1010).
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
            [dict get $before $name] eq [eco::net_pins $net])} {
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
# The 1.0 cells are locked while antenna repair places its diodes.
detailed_route -output_drc $::env(REPORTS_DIR)/counters_route_drc.rpt -verbose 1
foreach inst $kept {
    $inst setPlacementStatus LOCKED
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/counters_route_drc.rpt -verbose 1
}
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
puts "ECO: [expr {[llength [$block getInsts]] - $start_cells}] cells added with the antenna diodes"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
