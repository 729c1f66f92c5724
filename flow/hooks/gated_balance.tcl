# Gated branch balance

# Delay the free branches of the smaller clocks to their gated ones
# The tree builder balances the branches behind a clock gate coarsely
# against the free ones. On line_clk the gated rows of the line FIFO sat
# 0.4 ns behind its free registers, one gate and one buffer level deeper,
# which takes that much from the hold margin of every write into a row.
# Each free subtree, below the last buffer that still feeds a gate, gets
# delay cells at its input until its registers' mean meets the gated mean.
# core_clk is balanced tap by tap in clock_macros.tcl.
set block [ord::get_db_block]

# Follow a clock net down to its registers
# Returns the registers below the net, each with a flag that is set when a
# clock gate lies on the way, and the buffers whose subtrees hold no gate.
proc ::gated_balance_walk {net} {
    set registers {}
    set free_roots {}
    set gated 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq "sg13g2_slgcp_1"} {
            if {[[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            set below [::gated_balance_walk [[$inst findITerm GCLK] getNet]]
            foreach {pin flag} [dict get $below registers] {
                lappend registers $pin 1
            }
            set gated 1
        } elseif {[$master isBlock] || [$inst findITerm Q] ne "NULL"} {
            lappend registers [string map {\\ ""} [$inst getName]/[[$iterm getMTerm] getName]] 0
        } else {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                set below [::gated_balance_walk [$output getNet]]
                lappend registers {*}[dict get $below registers]
                if {[dict get $below gated]} {
                    set gated 1
                    lappend free_roots {*}[dict get $below free_roots]
                } else {
                    lappend free_roots $inst [dict keys [dict get $below registers]]
                }
            }
        }
    }
    return [dict create registers $registers free_roots $free_roots gated $gated]
}

# Weigh a set of registers by both corners
# As in clock_macros.tcl, the fast arrival is scaled by 2.2 so that neither
# corner is left far behind.
proc ::gated_balance_mean {arrival pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + ([dict get $arrival $pin slow] + 2.2 * [dict get $arrival $pin fast]) / 2 * 1e9}]
    }
    return [expr {$sum / [llength $pins]}]
}

set delay_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_1 0.09}
set tolerance 0.045
set balanced 0
foreach clock {line_clk lan_clk apb_clk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 910 "Gated balance: no net on the clock port $clock."
    }
    set tree [::gated_balance_walk [$port getNet]]
    set gated_pins [lmap {pin flag} [dict get $tree registers] {if {$flag} {set pin} else continue}]
    if {![dict get $tree gated] || ![llength [dict get $tree free_roots]]} {
        puts "Gated balance: $clock has no free branch beside a gated one"
        continue
    }

    # Pad the free subtrees in rounds
    for {set round 1} {$round <= 10} {incr round} {
        estimate_parasitics -placement
        set arrival {}
        dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
            dict set arrival [get_full_name $pin] $corners
        }
        set target [::gated_balance_mean $arrival $gated_pins]
        set inserted 0
        foreach {root pins} [dict get $tree free_roots] {
            set short [expr {$target - [::gated_balance_mean $arrival $pins]}]
            puts [format "Gated balance: %s round %d %-36s %4d registers, %.3f ns short" $clock $round [$root getName] [llength $pins] $short]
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

            # Put the cell in front of the subtree's first buffer
            set input [lindex [lmap iterm [$root getITerms] {if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {set iterm} else continue}] 0]
            set feed [$input getNet]
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkdly_${clock}_[incr balanced]]
            lassign [$root getLocation] x y
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            set net [odb::dbNet_create $block clknet_dly_${clock}_$balanced]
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
}
global_connect
detailed_placement
puts "Gated balance: $balanced delay cells"
