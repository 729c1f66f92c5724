# Core clock branch balance

# Split the clock nets over the fanout limit first
# The split adds a level below the roots of the gated trees, which the
# balance has to see.
source [file join $::env(ORIOLE_FLOW_DIR) hooks clock_fanout.tcl]

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]

# Find the registers below a branch
# Names drop the escapes of the database, as the timer prints them.
proc branch_registers {net} {
    set registers {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] eq "sg13g2_slgcp_1"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[$master isBlock] || [$inst findITerm Q] ne "NULL"} {
                lappend registers [string map {\\ ""} [$inst getName]/[[$iterm getMTerm] getName]]
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $registers
}

# Average the slow and fast arrivals of each branch
proc branch_arrivals {branches} {
    set arrival {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
        dict set arrival [get_full_name $pin] $corners
    }
    set means {}
    dict for {branch registers} $branches {
        set slow 0.0
        set fast 0.0
        foreach pin $registers {
            set slow [expr {$slow + [dict get $arrival $pin slow]}]
            set fast [expr {$fast + [dict get $arrival $pin fast]}]
        }
        set count [llength $registers]
        dict set means $branch [list [expr {$slow / $count * 1e9}] [expr {$fast / $count * 1e9}]]
    }
    return $means
}

# Collect the branches below the taps
set branches {}
foreach net [$block getNets] {
    if {[regexp {^clknet_tap_(\w+)_(flops|gates|small_gates|large_gates|macros)$} [$net getName] -> tap kind]} {
        dict set branches [$net getName] [branch_registers $net]
    }
}

# Collect each bank's own registers
# These launch the macro's address and write data and capture its read
# data, so the macro's clock is set against their mean.
set bank_registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    set name [string map {\\ ""} [$inst getName]]
    set inputs [get_pins -quiet [list $name/A_DIN* $name/A_ADDR* $name/B_ADDR* $name/A_MEN $name/A_WEN \
        $name/A_REN $name/B_MEN $name/B_REN $name/A_BM* $name/B_WEN]]
    set outputs [get_pins -quiet [list $name/A_DOUT* $name/B_DOUT*]]
    set cells [concat [get_fanin -to $inputs -flat -only_cells -startpoints_only] \
        [get_fanout -from $outputs -flat -only_cells -endpoints_only]]
    foreach cell $cells {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin ne ""} {
            dict set bank_registers bank$bank [get_full_name $clock_pin] 1
        }
    }
}
dict for {bank pins} $bank_registers {
    dict set branches registers_$bank [dict keys $pins]
}

# Delay the early branches to the latest one
# Each round puts one delay cell in front of each early branch's own buffer,
# the largest that does not overshoot. Branches are compared by the mean of
# the slow arrival and the fast one scaled by 2.2, the ratio of the two
# corners on this tree, so that neither corner is left far behind. The
# macro branches aim 0.24 ns (0.11 ns at the fast corner) ahead of their
# bank's registers, for hold margin at the macro inputs and more time on
# the read path, and never pass either aim. A lead of 0.1 to 0.3 ns at
# both corners is only possible from 0.22 ns at the slow one.
set delay_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_1 0.09}
set fast_scale 2.2
set tolerance 0.045
set added 0
foreach pass {1 2} {
    # Correct the estimate by a global route
    # The estimate gives every clock wire the resistance of the lower layers,
    # so the wide centre trees read 0.3 ns late against the bank branches.
    # The second pass routes again, because the new cells can move a long
    # net to another layer.
    estimate_parasitics -placement
    set estimated [branch_arrivals $branches]
    source $::env(FASTROUTE_TCL)
    global_route -congestion_iterations 30 -allow_congestion
    estimate_parasitics -global_routing
    set routed [branch_arrivals $branches]
    set correction {}
    dict for {branch mean} $estimated {
        set change [lmap value [dict get $routed $branch] estimate $mean {expr {$value - $estimate}}]
        dict set correction $branch $change
        puts [format "Clock balance: pass %d %-30s estimate %.3f %.3f, routed %.3f %.3f" $pass $branch {*}$mean {*}[dict get $routed $branch]]
    }

    # Pad the branches in rounds
    for {set round 1} {$round <= 10} {incr round} {
        estimate_parasitics -placement
        set means {}
        dict for {branch mean} [branch_arrivals $branches] {
            dict set means $branch [lmap value $mean change [dict get $correction $branch] {expr {$value + $change}}]
        }
        set latest 0.0
        dict for {branch mean} $means {
            lassign $mean slow fast
            if {[string match clknet_tap_* $branch] && ![string match *_macros $branch]} {
                set latest [expr {max($latest, ($slow + $fast_scale * $fast) / 2)}]
            }
        }
        set inserted 0
        dict for {branch mean} $means {
            if {![string match clknet_tap_* $branch]} {
                continue
            }
            lassign $mean slow fast
            if {[regexp {^clknet_tap_(\w+)_macros$} $branch -> bank]} {
                lassign [dict get $means registers_$bank] register_slow register_fast
                set short [expr {min($register_slow - 0.24 - $slow, $fast_scale * ($register_fast - 0.11 - $fast))}]
            } else {
                set short [expr {$latest - ($slow + $fast_scale * $fast) / 2}]
            }
            puts [format "Clock balance: pass %d round %d %-30s slow %.3f fast %.3f, %.3f ns short" $pass $round $branch $slow $fast $short]
            set cell ""
            foreach {master delay} $delay_cells {
                if {$short > $tolerance && $delay <= $short + 0.01} {
                    set cell $master
                    break
                }
            }
            if {$cell eq ""} {
                continue
            }

            # Put the cell between the tap and the branch buffer
            set buffer [$block findInst clkbuf_[string range $branch 7 end]]
            set input [$buffer findITerm A]
            set feed [$input getNet]
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkdly_[incr added]]
            lassign [$buffer getLocation] x y
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            set net [odb::dbNet_create $block clknet_dly_$added]
            $net setSigType CLOCK
            [$delay findITerm A] connect $feed
            $input disconnect
            $input connect $net
            [$delay findITerm X] connect $net
            incr inserted
        }
        if {!$inserted} {
            break
        }
    }
    global_connect
    detailed_placement
}
puts "Clock balance: $added delay cells"

# Time the clock wires on their lowest routing layer
# The platform's clock wire resistance is that of Metal2. With the clock
# nets routed on Metal4 and Metal5, this setting brings the estimate within
# about 0.05 ns of the global route, so the repair that follows times the
# tree as it will be routed.
set clock_layer [[[ord::get_db] getTech] findRoutingLayer [$block getMinLayerForClock]]
set_wire_rc -clock -layer [$clock_layer getName]
puts "Clock balance: clock wires timed as [$clock_layer getName]"
