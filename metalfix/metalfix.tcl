# Metal-only ECO on the routed 1.2 design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the plan against the cones that synthesis changed
# Only the error response and bit 0 of ID change between 1.1 and 1.3.
set planned [list "apb_pslverr" "cfg_rdata\[0\]"]
set channel [open $::env(ORIOLE_CHANGED_CONES)]
set changed_registers {}
foreach line [split [read $channel] \n] {
    if {[regexp {^changed\s+register\s+(\S+)} $line -> name]} {
        lappend changed_registers $name
    } elseif {[regexp {^changed\s} $line]} {
        error "ECO: the changed cones hold a point that is not a register: $line"
    }
}
close $channel
if {[lsort $changed_registers] ne [lsort $planned]} {
    error "ECO: the changed cones ([llength $changed_registers] registers: $changed_registers) differ from the plan ([llength $planned]: $planned)"
}
puts "ECO: [llength $planned] registers change, as synthesis of the patched RTL shows"

# Read 1.2's extraction, with sign-off's capacitance scale per corner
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
    foreach pin {apb_pslverr$_DFFE_PN0P_/D cfg_rdata\[0\]$_DFFE_PP_/D} {
        set setup {}
        set hold {}
        foreach corner {slow fast} {
            set path [find_timing_paths -to [get_pins $pin] -path_delay max -corner $corner]
            lappend setup [format "%.3f" [get_property $path slack]]
            set path [find_timing_paths -to [get_pins $pin] -path_delay min -corner $corner]
            lappend hold [format "%.3f" [get_property $path slack]]
        }
        puts "ECO $label: $pin setup slack $setup ns, hold slack $hold ns (slow fast)"
    }
}
slack_report before

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
    global block
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

proc flop {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "ECO: no flip-flop $name"
    }
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} {
        error "ECO: $name is not a flip-flop"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Note every net's pins before the edit
set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
}
set start_cells [llength [$block getInsts]]

# Read ID's 1.0 logic again
# 1.1 put an AND gate between the 1.0 next state of cfg_rdata[0] and its D
# pin, to clear bit 0 of ID. ID 0x0A510003 has bit 0 set, as 1.0 had, so D
# goes back to the 1.0 net and the gate is left without a load.
set rdata0 [flop "cfg_rdata\[0\]\$_DFFE_PP_"]
set rdata0_d [$rdata0 findITerm D]
set gate [[[$rdata0_d getNet] getFirstOutput] getInst]
if {[$gate getName] ne "eco_id_next_0" || [[$gate getMaster] getName] ne "sg13g2_and2_1"} {
    error "ECO: cfg_rdata\[0\] is driven by [$gate getName], not by 1.1's gate eco_id_next_0"
}
if {[[[$gate findITerm B] getNet] getName] ne "eco_id_not_read_out"} {
    error "ECO: eco_id_next_0 is not gated by 1.1's ID decode"
}
set id_net [$rdata0_d getNet]
set rdata0_next [[$gate findITerm A] getNet]
$rdata0_d disconnect
$rdata0_d connect $rdata0_next
[$gate findITerm X] disconnect
odb::dbNet_destroy $id_net
puts "ECO: cfg_rdata\[0\] takes 1.0's next state [$rdata0_next getName] again, and eco_id_next_0 has no load"

# Spare cells by master, each with its tie net
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_(nand2|nor2|mux2|inv|buf)$} [$inst getName] -> kind]} {
        dict lappend spares $kind $inst
    }
}
dict for {kind insts} $spares {
    puts "ECO: [llength $insts] spare $kind cells"
}
set used {}

# Position of a net's driver
proc driver_point {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "ECO: [$net getName] has no driver"
    }
    return [centre [$driver getInst]]
}

proc mean_point {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Take the free spare of a kind nearest to a point
# Its inputs leave the tie net, and its output drives a new net.
proc take_spare {kind name point} {
    global spares used block
    lassign $point x y
    set best ""
    set best_distance Inf
    foreach inst [dict get $spares $kind] {
        if {$inst in $used} {
            continue
        }
        lassign [centre $inst] spare_x spare_y
        set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no spare $kind cell is left for $name"
    }
    lappend used $best
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    set output [odb::dbNet_create $block eco_$name]
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    return [list $best $output]
}

proc connect {inst inputs} {
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
}

# Registers and nets of the change
# The unbuffered next state of apb_pready has room for two more loads.
set pslverr [flop {apb_pslverr$_DFFE_PN0P_}]
set pslverr_d [$pslverr findITerm D]
set pslverr_next [$pslverr_d getNet]
set pready_next [[[flop {apb_pready$_DFF_PN0_}] findITerm D] getNet]
set pready_driver [[$pready_next getFirstOutput] getInst]
if {[[$pready_driver getMaster] getName] eq "sg13g2_buf_1"} {
    set pready_next [[$pready_driver findITerm A] getNet]
}
foreach bit {6 7 8 9 10 11} {
    set address($bit) [find_net "u_apb_bridge.held_addr\[$bit\]"]
    set address_point($bit) [driver_point $address($bit)]
}
set load [centre $pslverr]

# Choose the spares, those nearest the register first
lassign [take_spare mux2 pslverr_next [mean_point [list $load [driver_point $pslverr_next]]]] next_cell next
lassign [take_spare nor2 pslverr_set [mean_point [list $load [driver_point $pready_next]]]] set_cell set_error
lassign [take_spare inv pready_next_n [driver_point $pready_next]] pready_n_cell pready_next_n
lassign [take_spare nand2 absent_n [mean_point [list $load $address_point(6) $address_point(9) $address_point(11)]]] \
    absent_cell absent_n
lassign [take_spare nor2 absent_region [mean_point [list $address_point(9) $address_point(10) $address_point(11)]]] \
    region_cell region
lassign [take_spare mux2 absent_xnor [mean_point [list $address_point(10) $address_point(11)]]] xnor_cell xnor
lassign [take_spare inv absent_a10_n $address_point(10)] a10_n_cell a10_n
lassign [take_spare nand2 absent_queue [mean_point [list $address_point(6) $address_point(7) $address_point(8)]]] \
    queue_cell queue
lassign [take_spare nand2 absent_a76_n [mean_point [list $address_point(6) $address_point(7)]]] a76_n_cell a76_n
lassign [take_spare inv absent_a8_n $address_point(8)] a8_n_cell a8_n

# Flag an absent queue's THRESHOLD or OCCUPANCY
# absent = !a9 & (a11 ^ a10) & (a8 | a7 & a6), from the held address bits of
# the APB domain. A mux2 serves as the XNOR.
connect $a10_n_cell [list A $address(10)]
connect $xnor_cell [list A0 $a10_n A1 $address(10) S $address(11)]
connect $region_cell [list A $address(9) B $xnor]
connect $a76_n_cell [list A $address(7) B $address(6)]
connect $a8_n_cell [list A $address(8)]
connect $queue_cell [list A $a8_n B $a76_n]
connect $absent_cell [list A $region B $queue]

# OR the flag into apb_pslverr's next state on a response
# apb_pready's next state is high only on a response, so the new next state
# is old | (absent & pready_next). The mux2 serves as the OR, with the flag
# as its select, and the old next state keeps one load.
$pslverr_d disconnect
connect $pready_n_cell [list A $pready_next]
connect $set_cell [list A $absent_n B $pready_next_n]
connect $next_cell [list A0 $pslverr_next A1 $set_error S $set_error]
$pslverr_d connect $next

# Report each spare's distance to its drivers and loads
foreach inst $used {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set output [$net getName]
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend points [centre [$other getInst]]
                }
            }
        } else {
            lappend points [driver_point $net]
        }
    }
    lassign [centre $inst] x y
    set distances [lmap point $points {expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) / $dbu}}]
    puts [format "ECO plan: %-20s %-14s %-16s at (%.1f %.1f) um, %.1f um to its farthest driver or load" \
        $output [[$inst getMaster] getName] [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [tcl::mathfunc::max {*}$distances]]
}

# List the spares used and left
set left [dict create]
dict for {kind insts} $spares {
    foreach inst $insts {
        if {$inst ni $used} {
            dict incr left $kind
        }
    }
}
puts "ECO: [llength $used] spares used: [lsort [lmap inst $used {$inst getName}]]"
puts "ECO: spares left: $left"
if {[llength [$block getInsts]] != $start_cells} {
    error "ECO: the cell count changed from $start_cells to [llength [$block getInsts]]"
}

# Estimate the new paths before routing
estimate_parasitics -placement
foreach corner {slow fast} {
    foreach pin {apb_pslverr$_DFFE_PN0P_/D cfg_rdata\[0\]$_DFFE_PP_/D} {
        report_checks -to [get_pins $pin] -path_delay max -corner $corner -fields {cap slew fanout}
        report_checks -to [get_pins $pin] -path_delay min -corner $corner -fields {cap slew fanout}
    }
}
if {[info exists ::env(ORIOLE_METALFIX_PLAN_ONLY)]} {
    puts "ECO: plan only, nothing written"
    exit
}

# Find the changed nets
# New nets, nets whose pins changed and the tie nets that lost pins lose
# their wires, so that no old segment touches a rewired pin.
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
        lappend changed $net
    }
}
foreach net $changed {
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > 8} {
        error "ECO: [$net getName] has $loads loads, above the fanout limit of 8"
    }
}
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net clearGuides
}
puts "ECO: [llength $changed] nets changed"
set channel [open $::env(RESULTS_DIR)/6_0_changed_nets.txt w]
foreach net $changed {
    puts $channel [$net getName]
}
close $channel
set channel [open $::env(RESULTS_DIR)/6_0_removed_nets.txt w]
dict for {name pins} $before {
    if {[$block findNet $name] eq "NULL"} {
        puts $channel $name
    }
}
close $channel
orfs_write_db $::env(RESULTS_DIR)/6_0_patched.odb
write_def $::env(RESULTS_DIR)/6_0_patched.def
