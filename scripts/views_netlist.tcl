# Netlist of the routed block

# Read the routed database
puts "views: netlist, reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)

# Leave out the cells without a signal pin
# Fill has nothing to connect. Antenna diodes stay, because the SPEF names
# them as loads on the nets that they protect.
set removed {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
        if {[llength $signals] == 0} {
            lappend removed [$master getName]
        }
    }
}
puts "views: netlist, leaving out [join $removed {, }]"
write_verilog -remove_cells $removed $::env(VIEWS_NETLIST)
puts "views: done netlist"
