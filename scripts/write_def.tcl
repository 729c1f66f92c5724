# DEF from a database
read_db $::env(DB)
write_def $::env(DEF)
puts "write_def: $::env(DEF)"
