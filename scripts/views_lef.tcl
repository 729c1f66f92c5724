# Abstract of the routed block

# Read the routed database
puts "views: lef, reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)

# Block every layer that the layout uses
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
puts "views: done lef"
