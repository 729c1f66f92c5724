# Macro tie cells

# Give each macro its own tie cells at its pins
# Tie cells are shared by up to 8 pins in name order, which can join macros
# of different banks on one net, and the far pins then miss their slew
# limit (0.40 ns against 0.38 at bank 3). An old tie cell goes once it
# drives nothing.
set block [ord::get_db_block]
set ties 0
foreach net [$block getNets] {
    set driver ""
    set macros {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
            set driver $iterm
        } elseif {[[$inst getMaster] isBlock]} {
            dict lappend macros $inst $iterm
        }
    }
    if {$driver eq "" || ![dict size $macros]} {
        continue
    }
    set master [[$driver getInst] getMaster]
    set port [[$driver getMTerm] getName]
    dict for {macro pins} $macros {
        set box [[lindex $pins 0] getBBox]
        set tie [odb::dbInst_create $block $master "macro_tie_[incr ties]"]
        $tie setLocation [$box xMin] [$box yMin]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block "macro_tie_net_$ties"]
        [$tie findITerm $port] connect $tie_net
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $tie_net
        }
    }
    if {[llength [$net getITerms]] <= 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}
puts "Macro ties: $ties tie cells at the macro pins"
