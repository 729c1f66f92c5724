# Clock nets over the fanout limit

# Split every clock net that drives more than 8 loads
# The tree builder puts no buffer at a branch point nearer than its buffer
# distance, so the root of a compact tree can drive 16 or 32 loads. Every
# load of such a net moves behind a new buffer, so that its sinks keep one
# depth, and the buffers stand at the middle of their loads.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set clock_nets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]] && $master ne "sg13g2_slgcp_1"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set clock_nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }
}

set split 0
dict for {name net} $clock_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    set count [llength $loads]
    if {$count <= 8} {
        continue
    }
    set groups [expr {($count + 7) / 8}]
    set loads [lsort -integer -index 1 $loads]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]]] / [llength $members])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]]] / [llength $members])}]
        set buffer [odb::dbInst_create $block $buffer_master "clkbuf_split_${split}_$group"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "clknet_split_${split}_$group"]
        $branch setSigType CLOCK
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
    }
    puts "Clock fanout: $name drove $count loads, now $groups buffers"
    incr split
}
global_connect
puts "Clock fanout: $split nets split"
