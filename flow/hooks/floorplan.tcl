# Floorplan ties and scan flops

# Share tie cells
# Give each tie cell at most 8 pins, taken in name order so that the bits of
# one register share a cell. One tie per pin would add a cell for every flop
# without a reset, since each IHP flop has a reset pin.
set block [ord::get_db_block]
set ties 0
foreach {cell port} [concat $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
    set master [[ord::get_db] findMaster $cell]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads [list [[$iterm getInst] getName] $iterm]
            }
        }
        set loads [lsort -index 0 $loads]
        for {set first 8} {$first < [llength $loads]} {incr first 8} {
            incr ties
            set tie [odb::dbInst_create $block $master ${cell}_shared_$ties]
            set tie_net [odb::dbNet_create $block ${cell}_shared_net_$ties]
            [$tie findITerm $port] connect $tie_net
            foreach load [lrange $loads $first [expr {$first + 7}]] {
                set iterm [lindex $load 1]
                $iterm disconnect
                $iterm connect $tie_net
            }
        }
    }
}
puts "Tie cells added: $ties"

# Swap in the scan flops now, because scan_replace crashes on IHP once the
# power grid exists.
set_dft_config -max_length 800 -clock_mixing no_mix
scan_replace

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "Scan flops: $scan_flops"

# Read the constraints again
# The swap drops every replaced flop from the exceptions that name it, which
# leaves them bounding far more than their crossing.
sta::clear_sta
read_sdc [file join $::env(ORIOLE_FLOW_DIR) oriole_qm_func.sdc]
