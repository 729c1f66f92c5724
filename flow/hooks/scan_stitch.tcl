# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length 800

# Chains of each domain, in port order
set chain_ports {
    core_clk {0 1 2 3 4 5 6 7 8 9 10 11}
    line_clk {12 13}
    lan_clk {14}
    apb_clk {15}
}

# Find the clock port behind a clock pin
# A flop behind a clock gate belongs to the gate's own clock.
proc clock_port {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Sort the scan flops into domains
set domains {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chain_ports $clock]} {
        utl::error FLW 960 "Scan flop [$inst getName] is clocked from '$clock', which has no chains."
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Order a group of flops as a snake of upright stripes
# The stripe width that balances the runs along and across the stripes is
# about the square root of three times the area per flop.
proc snake {flops} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set left [tcl::mathfunc::min {*}$xs]
    set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 1.0}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0}]
    set stripe [expr {max(10.0, sqrt(3.0 * $width * $height / [llength $flops]))}]
    set keyed {}
    foreach flop $flops {
        set column [expr {int(([lindex $flop 1] - $left) / $stripe)}]
        set y [lindex $flop 2]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

# Put each synchronizer's second stage right behind its first
# A first stage then drives only its own second stage, and never ends a chain.
proc follow_stages {order} {
    set position {}
    set index 0
    foreach inst $order {
        dict set position $inst $index
        incr index
    }
    set next {}
    foreach inst $order {
        if {![string match *.stage1* [$inst getName]]} {
            continue
        }
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [dict exists $position $load] && $load ne $inst} {
                dict set next $inst $load
            }
        }
    }
    set moved [dict values $next]
    set result {}
    foreach inst $order {
        if {$inst in $moved} {
            continue
        }
        lappend result $inst
        if {[dict exists $next $inst]} {
            lappend result [dict get $next $inst]
        }
    }
    return $result
}

# Cut a domain's flops into slabs, west to east
# A synchronizer's second stage joins the slab of its first stage, wherever
# it was placed. Cut apart, the first stage would end one chain and feed
# both its second stage and a scan output.
proc slab_flops {flops chains} {
    set count [llength $flops]
    set slab_of {}
    set index 0
    foreach flop $flops {
        dict set slab_of [lindex $flop 0] [expr {$index * $chains / $count}]
        incr index
    }
    foreach flop $flops {
        set inst [lindex $flop 0]
        if {![string match *.stage1* [$inst getName]]} {
            continue
        }
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [dict exists $slab_of $load] && $load ne $inst} {
                dict set slab_of $load [dict get $slab_of $inst]
            }
        }
    }
    set slabs [lrepeat $chains {}]
    foreach flop $flops {
        set slab [dict get $slab_of [lindex $flop 0]]
        lset slabs $slab [concat [lindex $slabs $slab] [list $flop]]
    }
    return $slabs
}

# Connect a pin to a net, off its old net
proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Free the scan outputs from the tie net they share
# The RTL ties every scan_out low, so the ports sit on a tie net that also
# holds the macros' BIST tie-offs. Rename that net, give each port its own,
# and remove a tie cell that is left with nothing to drive.
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    if {[$old getName] eq [$bterm getName]} {
        $old rename "scan_tie_low_$chain"
    }
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
        foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
    }
    $bterm connect [odb::dbNet_create $block "scan_out\[$chain\]"]
}

# Tie the macros' unused inputs beside their pins
source [file join $::env(ORIOLE_FLOW_DIR) hooks macro_ties.tcl]

# Split each domain into chains by location
# A domain's flops are cut west to east into as many equal slabs as it has
# chains, and each slab is stitched as a snake.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
dict for {clock ports} $chain_ports {
    set flops [lsort -real -index 1 [dict get $domains $clock]]
    set count [llength $flops]
    set chains [llength $ports]
    if {$count > $chains * $max_length} {
        utl::error FLW 961 "$clock has $count scan flops, more than $chains chains of $max_length."
    }
    set slabs [slab_flops $flops $chains]
    for {set index 0} {$index < $chains} {incr index} {
        set order [follow_stages [lmap flop [snake [lindex $slabs $index]] {lindex $flop 0}]]
        set chain [lindex $ports $index]

        # Buffer the chain's input next to its port
        set input [$block findBTerm "scan_in\[$chain\]"]
        set net [$input getNet]
        set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
        set pin_x [[$input getBBox] xMin]
        set pin_y [expr {([[$input getBBox] yMin] + [[$input getBBox] yMax]) / 2}]
        $buffer setLocation [expr {max($pin_x, [[$block getCoreArea] xMin])}] $pin_y
        $buffer setPlacementStatus PLACED
        attach [$buffer findITerm A] $net
        set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
        attach [$buffer findITerm X] $net

        # Link each flop's scan input to the previous output
        set length 0.0
        set previous ""
        foreach inst $order {
            attach [$inst findITerm SCD] $net
            attach [$inst findITerm SCE] $scan_enable
            if {$previous ne ""} {
                lassign [$previous getLocation] x0 y0
                lassign [$inst getLocation] x1 y1
                set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
            }
            set net [[$inst findITerm Q] getNet]
            set previous $inst
        }

        # Buffer the chain's output next to its port
        set output [$block findBTerm "scan_out\[$chain\]"]
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        set pin_x [[$output getBBox] xMin]
        set pin_y [expr {([[$output getBBox] yMin] + [[$output getBBox] yMax]) / 2}]
        $buffer setLocation [expr {max($pin_x, [[$block getCoreArea] xMin])}] $pin_y
        $buffer setPlacementStatus PLACED
        attach [$buffer findITerm A] $net
        attach [$buffer findITerm X] [$output getNet]

        set message [format "Scan chain %2d: %-8s %4d flops, %6.0f um between flops, %s to %s" $chain $clock \
            [llength $order] $length [[lindex $order 0] getName] [[lindex $order end] getName]]
        puts $message
        puts $report $message
    }
}
close $report

# Connect supplies and buffer the new nets
# Lift the func constraints' case analysis on scan_en first, so that repair
# buffers the enable net (8,700 loads) like any other.
global_connect
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper

# Legalize
detailed_placement
check_placement -verbose
puts "Scan stitching: [dict size $chain_ports] domains stitched and legalized"
