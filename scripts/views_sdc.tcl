# Hand-off constraints of one mode

set mode $::env(VIEWS_MODE)

# Read the slow corner's cells, macro, layout and parasitics
foreach library $::env(VIEWS_LIBERTY) {
    puts "views: $mode, reading $library"
    read_liberty $library
}
puts "views: $mode, reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
puts "views: $mode, reading $::env(VIEWS_SPEF)"
read_spef $::env(VIEWS_SPEF)

# Read the mode on the built tree
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write every constraint as the timer holds it, in ns and pF
# The reference pins chosen by at_mean_arrival are written as plain
# -reference_pin options, so the file needs no helper to be read.
set_cmd_units -time ns -capacitance pF
set body $::env(VIEWS_HANDOFF).body
write_sdc -no_timestamp -digits 6 $body

# Declare the units ahead of the constraints
# write_sdc writes none, and a session in fF would then read every load a
# thousand times too small without a word. With set_units it warns.
set handle [open $body]
set constraints [read $handle]
close $handle
set handle [open $::env(VIEWS_HANDOFF) w]
puts $handle "set_units -time ns -capacitance pF"
puts -nonewline $handle $constraints
close $handle
file delete $body
puts "views: done sdc_$mode"
