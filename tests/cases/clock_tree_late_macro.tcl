# Late clock at one macro

# Find the first macro's A_CLK
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set masters [[$inst getMaster] getName] 1
    }
}
set clock_pins {}
foreach master [dict keys $masters] {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name==$master"]] {
        if {[get_property $pin lib_pin_name] eq "A_CLK"} {
            dict set clock_pins [get_full_name $pin] $pin
        }
    }
}
if {[dict size $clock_pins] == 0} {
    error "no macro A_CLK pin found"
}
set name [lindex [lsort [dict keys $clock_pins]] 0]
set clock_pin [dict get $clock_pins $name]

# Chain three delay cells in front of it
# Each insertion lands between the clock net and the pin, so the cells end
# up in series, nearly 2 ns late at the slow corner.
for {set stage 0} {$stage < 3} {incr stage} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $clock_pin \
        -buffer_name late_macro_delay_$stage -net_name late_macro_net_$stage
}
puts "clock_tree: note three delay cells in front of $name"
