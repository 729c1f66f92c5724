# Hold margin at the macro inputs

# Put a delay cell in front of every macro input with less than 0.3 ns of
# hold slack at any corner. The clock nets to the macros come out longer
# once extracted, and R3 missed hold there by 0.18 ns at the slow corner and
# 0.10 ns at the fast one while the flops kept theirs. The inputs have
# several ns of setup to spare.
estimate_parasitics -placement
set block [ord::get_db_block]
set delay_cell sg13g2_dlygate4sd1_1
set added 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            continue
        }
        set paths [find_timing_paths -to $pin -path_delay min]
        if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= 0.3} {
            continue
        }
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name macro_hold_$added -net_name macro_hold_net_$added
        incr added
    }
}
puts "Macro hold: $added delay cells added"

# Legalize and connect them
detailed_placement
global_connect
