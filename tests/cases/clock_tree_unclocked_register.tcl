# Live registers without a clock

# Find a counter bit, its reset and a logic net
set block [ord::get_db_block]
set source [$block findInst {u_regfile.drop_malformed\[0\]$_DFF_PN0_}]
if {$source eq "NULL"} {
    error "no register u_regfile.drop_malformed\[0\] found"
}
set count_net [[$source findITerm Q] getNet]
set reset_net [[$source findITerm RESET_B] getNet]
set logic_net [[$source findITerm D] getNet]
set logic_driver [$logic_net getFirstOutput]
if {$logic_driver eq "NULL" || [string match sg13g2_tie* [[[$logic_driver getInst] getMaster] getName]]} {
    error "[$logic_net getName] is not driven by logic"
}

# Add a register clocked from the logic net
set master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set logic_clocked [odb::dbInst_create $block $master unclocked_logic_register]
[$logic_clocked findITerm D] connect $count_net
[$logic_clocked findITerm RESET_B] connect $reset_net
[$logic_clocked findITerm CLK] connect $logic_net

# Add a register with its clock left open
set open_clocked [odb::dbInst_create $block $master unclocked_open_register]
[$open_clocked findITerm D] connect $count_net
[$open_clocked findITerm RESET_B] connect $reset_net
puts "clock_tree: note unclocked_logic_register clocked from [$logic_net getName], unclocked_open_register clock open"
