# Spare flop tied low

# Add a tie cell and a spare scan flop on its net
# The outputs stay open, as in the spare groups of the counters ECO.
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_tie]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] spare_flop]
set net [odb::dbNet_create $block spare_tie_net]
[$tie findITerm L_LO] connect $net
foreach pin {CLK RESET_B D SCD SCE} {
    [$flop findITerm $pin] connect $net
}
puts "clock_tree: note spare_flop with CLK, RESET_B, D, SCD and SCE on spare_tie"
