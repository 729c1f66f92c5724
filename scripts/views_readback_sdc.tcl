# Readback of one mode's hand-off constraints

set mode $::env(READBACK_MODE)

# Read the kit's slow Liberty and the netlist
foreach file $::env(READBACK_KIT_LIBERTY) {
    puts "readback: sdc $mode, reading $file"
    read_liberty $file
}
puts "readback: sdc $mode, reading $::env(READBACK_NETLIST)"
read_verilog $::env(READBACK_NETLIST)
link_design oriole_qm

# Read the constraints between markers
# Every warning between the markers counts against the file, so that a name
# that matches nothing fails here instead of leaving a path unconstrained.
puts "readback: sdc $mode, reading $::env(READBACK_SDC)"
puts "readback: sdc $mode, begin"
read_sdc $::env(READBACK_SDC)
puts "readback: sdc $mode, end"

# Count what the timer holds
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "readback: sdc $mode, clocks [join $clocks {, }]"
puts "readback: sdc $mode, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs"

# Look for endpoints and clocks that the constraints leave open
puts "readback: sdc $mode, check begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "readback: sdc $mode, check end"
puts "readback: done sdc $mode"
