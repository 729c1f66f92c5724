# Core clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

# Place one trunk buffer on a net
# Returns the buffer's output net.
proc trunk_buffer {block master name x y input} {
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    return $output
}

# Find the bank columns and the band between the macro rows
set south_top 0
set north_bottom [[$block getCoreArea] yMax]
set bank_x {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    foreach pin {A_CLK B_CLK} {
        set pin_box [[$inst findITerm $pin] getBBox]
        dict lappend bank_x $bank [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    }
}
set band_y [expr {($south_top + $north_bottom) / 2.0}]
set taps {}
foreach bank [lsort -integer [dict keys $bank_x]] {
    set values [dict get $bank_x $bank]
    dict set taps bank$bank [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set bank_names [dict keys $taps]
set west_x [dict get $taps [lindex $bank_names 0]]
set east_x [dict get $taps [lindex $bank_names end]]
set centre_x [expr {($west_x + $east_x) / 2.0}]
dict set taps centre $centre_x

# Free the sinks from the port's net
set clock_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
foreach iterm $sinks {
    $iterm disconnect
}

# Run the trunk to the band at the centre
# The split stands midway between the outer banks, so both arms are equally
# long. Each arm has two hops to its branch point between the two banks of
# its end, and that point drives the branch buffers beside both banks.
# Fewer and longer hops keep the insertion delay down, because a stage of
# buf_16 costs more than the wire it saves.
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]
set root_y [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]
set net [trunk_buffer $block $trunk_master trunk_root $port_x $root_y $clock_net]
set split [trunk_buffer $block $trunk_master trunk_split $centre_x $band_y $net]

# Build the arms
set tap_nets {}
foreach {side first second} [list west [lindex $bank_names 0] [lindex $bank_names 1] \
        east [lindex $bank_names end] [lindex $bank_names end-1]] {
    set branch_x [expr {([dict get $taps $first] + [dict get $taps $second]) / 2.0}]
    set hop [expr {($branch_x - $centre_x) / 2.0}]
    set net [trunk_buffer $block $trunk_master trunk_${side}_1 [expr {$centre_x + $hop}] $band_y $split]
    set net [trunk_buffer $block $trunk_master trunk_${side}_2 $branch_x $band_y $net]
    dict set tap_nets $first $net
    dict set tap_nets $second $net
    set arm [expr {abs($hop)}]
    set tap_hop [expr {abs([dict get $taps $first] - $branch_x)}]
}

# Build the centre loop
# Two hops out and the last one back to the split match an arm in stages
# and in wire, so the centre branches start with the bank branches.
set across [expr {$arm - $tap_hop / 2.0}]
set rise [expr {$tap_hop / 2.0}]
set net [trunk_buffer $block $trunk_master trunk_centre_1 [expr {$centre_x + $across}] [expr {$band_y + $rise}] $split]
set net [trunk_buffer $block $trunk_master trunk_centre_2 $centre_x [expr {$band_y + 2 * $rise}] $net]
dict set tap_nets centre $net

# Sort the sinks by tap and kind
# Flops, clock gates by the size of their own tree, and the bank's macro
# clock pins each get a branch of their own below the tap, so that the
# branches can be timed against each other after the tree is built.
set branches {}
set gated_nets {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {[$master isBlock]} {
        regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
        dict lappend branches [list bank$bank macros] $iterm
        continue
    }
    set nearest ""
    dict for {tap tap_x} $taps {
        if {$nearest eq "" || abs($x - $tap_x) < abs($x - [dict get $taps $nearest])} {
            set nearest $tap
        }
    }
    if {[$master getName] eq "sg13g2_slgcp_1"} {
        set gated [[$inst findITerm GCLK] getNet]
        set loads [expr {[llength [$gated getITerms]] - 1}]
        set kind [expr {$loads <= 8 ? "small_gates" : $loads <= 32 ? "gates" : "large_gates"}]
        lappend gated_nets [$gated getName]
    } else {
        set kind flops
    }
    dict lappend branches [list $nearest $kind] $iterm
}

# Drive each branch from its tap
set branch_nets {}
dict for {key members} $branches {
    lassign $key tap kind
    set net [trunk_buffer $block $trunk_master tap_${tap}_$kind [dict get $taps $tap] $band_y [dict get $tap_nets $tap]]
    foreach iterm $members {
        $iterm connect $net
    }
    if {$kind ne "macros"} {
        lappend branch_nets [$net getName]
    }
    puts [format "Clock trunk: %-7s %-11s %5d sinks" $tap $kind [llength $members]]
}

# Name the nets that the tree builder grows
# The macro branches keep their single buffer, because four pins beside
# the tap need no tree. Gated nets of the other clocks are listed too,
# because with -clk_nets only listed nets get a tree.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {[$gated getName] ni $gated_nets} {
            lappend gated_nets [$gated getName]
        }
    }
}
set root_nets {}
foreach port {line_clk lan_clk apb_clk} {
    lappend root_nets [[[$block findBTerm $port] getNet] getName]
}
# Pass the names as one plain string, because the tree builder splits the
# value at spaces and the escaped brackets of the gated nets must survive.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [concat $root_nets $branch_nets $gated_nets]]}"
global_connect
puts "Clock trunk: [llength $branch_nets] branches and [llength $gated_nets] gated nets for the tree builder"
