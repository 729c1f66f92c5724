# Timing view of one corner

set corner $::env(VIEWS_CORNER)

# Read this corner's cells, macro, layout and parasitics
foreach library $::env(VIEWS_LIBERTY) {
    puts "views: $corner, reading $library"
    read_liberty $library
}
puts "views: $corner, reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
puts "views: $corner, reading $::env(VIEWS_SPEF)"
read_spef $::env(VIEWS_SPEF)

# Read the func constraints without port drivers
# write_timing_model adds a port's driving cell to every arc from that port,
# so set_driving_cell is skipped here and the chip applies its own drivers.
proc ::set_driving_cell {args} {
    puts "views: $::env(VIEWS_CORNER), set_driving_cell [lrange $args 0 end-1] on [llength [lindex $args end]] ports left out"
}
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write the model
write_timing_model -library_name oriole_qm_$corner -cell_name oriole_qm $::env(VIEWS_LIB)
puts "views: done $corner"
