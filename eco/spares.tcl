# Cell and spare-group procedures of the counters ECO

namespace eval ::eco {
    variable block [ord::get_db_block]
    variable added {}
    variable groups {}
}

# Escape a register or net name for odb
proc ::eco::db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Find the flip-flop that drives an RTL register's output net
proc ::eco::register {name} {
    variable block
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL"} {
                error "ECO: $name is driven by [$inst getName], which is not a flip-flop"
            }
            return $inst
        }
    }
    error "ECO: $name has no driver"
}

proc ::eco::net {name} {
    variable block
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

proc ::eco::new_net {name} {
    variable block
    if {[$block findNet $name] ne "NULL"} {
        error "ECO: net $name exists already"
    }
    return [odb::dbNet_create $block $name]
}

# Create a cell at a point, to be legalized later
proc ::eco::new_cell {master_name name x y} {
    variable block
    variable added
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "ECO: instance $name exists already"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $inst
}

proc ::eco::connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# Build a gate whose inputs are the given nets, and return its output net
# The net takes the gate's name with _out, because Yosys reads no netlist in
# which a cell and a net share a name.
proc ::eco::gate {master_name name x y inputs} {
    set inst [new_cell $master_name $name $x $y]
    foreach {pin net} $inputs {
        connect $inst $pin $net
    }
    set output [new_net ${name}_out]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    return $output
}

# Put a two-input gate between a flip-flop's old next state and its D pin
proc ::eco::gate_next_state {flop master_name name side} {
    set d [$flop findITerm D]
    set old [$d getNet]
    lassign [$flop getLocation] x y
    $d disconnect
    set next [gate $master_name $name $x $y [list A $old B $side]]
    $d connect $next
    return $next
}

# Keep a 1.0 net that the ECO loaded within the fanout limit
# A buffer takes the added loads and the old loads with the most setup slack,
# so that the net keeps no more than the limit. Scan pins stay on the net.
proc ::eco::limit_fanout {net limit} {
    variable added
    set loads 0
    set new {}
    set old {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        if {[lsearch -exact $added [$iterm getInst]] >= 0} {
            lappend new $iterm
        } elseif {[[$iterm getMTerm] getName] ni {SCD SCE}} {
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lappend old [list [get_property $pin slack_max] $iterm]
        }
    }
    if {$loads <= $limit} {
        return 0
    }

    # The buffer is a load itself, so the net gives up one more than its excess.
    set moved [expr {max(0, $loads - $limit + 1 - [llength $new])}]
    if {$moved > [llength $old] || [llength $new] + $moved > $limit} {
        error "ECO: [$net getName] has $loads loads, too many to mend with one buffer"
    }
    set name eco_fanout_[string map {\\ "" [ _ ] _ . _} [$net getName]]
    lassign [[[lindex $new 0] getInst] getLocation] x y
    set buffered [gate sg13g2_buf_1 $name $x $y [list A $net]]
    set takers $new
    foreach entry [lrange [lsort -real -decreasing -index 0 $old] 0 [expr {$moved - 1}]] {
        lappend takers [lindex $entry 1]
    }
    foreach iterm $takers {
        $iterm disconnect
        $iterm connect $buffered
    }
    puts "ECO: [$net getName] had $loads loads, and $name takes [llength $new] added and $moved old ones"
    return 1
}

# Pins of a net, as instance/pin names in order
proc ::eco::net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# Centre of an instance in database units
proc ::eco::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place one spare group at a point
# Two tie cells hold the inputs, seven each, below the Liberty fanout limit of 8.
proc ::eco::spare_group {x y} {
    variable groups
    set index [llength $groups]
    set prefix [format "spare_%03d" $index]
    set cells {}
    foreach tie {a b} {
        set inst [new_cell sg13g2_tielo ${prefix}_tie_$tie $x $y]
        set low($tie) [new_net ${prefix}_low_$tie]
        connect $inst L_LO $low($tie)
        lappend cells $inst
    }
    foreach {master suffix tie pins} {
        sg13g2_nand2_1    nand2 a {A B}
        sg13g2_nor2_1     nor2  a {A B}
        sg13g2_mux2_1     mux2  a {A0 A1 S}
        sg13g2_inv_2      inv   b {A}
        sg13g2_buf_2      buf   b {A}
        sg13g2_sdfrbpq_1  flop  b {D SCD SCE CLK RESET_B}
    } {
        set inst [new_cell $master ${prefix}_$suffix $x $y]
        foreach pin $pins {
            connect $inst $pin $low($tie)
        }
        lappend cells $inst
    }
    lappend groups $cells
    return $cells
}

# Centre of each group, after legalization
proc ::eco::group_centres {} {
    variable groups
    set centres {}
    foreach cells $groups {
        set sum_x 0
        set sum_y 0
        foreach inst $cells {
            lassign [centre $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend centres [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
    }
    return $centres
}

# Logic cells of the 1.0 design: every core cell but fillers and spares
proc ::eco::logic_cells {} {
    variable block
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Farthest logic cell from its nearest group, as {distance_um inst}
proc ::eco::farthest_cell {cells} {
    variable block
    set centres [group_centres]
    set worst 0.0
    set worst_inst ""
    foreach inst $cells {
        lassign [centre $inst] x y
        set nearest Inf
        foreach centre $centres {
            lassign $centre group_x group_y
            set distance [expr {hypot($x - $group_x, $y - $group_y)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_inst $inst
        }
    }
    return [list [expr {$worst / [$block getDbUnitsPerMicron]}] $worst_inst]
}
