# Readback of one corner's parasitics

set corner $::env(READBACK_CORNER)

# Read the kit's cells and the netlist
foreach file $::env(READBACK_KIT_LIBERTY) {
    puts "readback: spef $corner, reading $file"
    read_liberty $file
}
puts "readback: spef $corner, reading $::env(READBACK_NETLIST)"
read_verilog $::env(READBACK_NETLIST)
link_design oriole_qm

# Read the parasitics between markers
puts "readback: spef $corner, reading $::env(READBACK_SPEF)"
puts "readback: spef $corner, begin"
read_spef $::env(READBACK_SPEF)
puts "readback: spef $corner, end"

# Count the drivers that the parasitics leave out
# A driver with no net in the SPEF is an unread input or an unloaded output.
# One whose net is only partly there means that the SPEF and the netlist
# disagree.
report_parasitic_annotation
puts "readback: done spef $corner"
