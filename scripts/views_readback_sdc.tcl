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

# Tell whether a pin sits on a tie cell's net
proc tied_pin {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1 || [llength [get_ports -quiet -of_objects $net]] != 0} {
        return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
        return 0
    }
    set port [[lindex $drivers 0] liberty_port]
    return [expr {$port ne "NULL" && [$port function] in {0 1}}]
}

# Look for endpoints and clocks that the constraints leave open
# A spare register's clock pin sits on a tie cell's net and clocks nothing,
# so check_setup's list of unclocked pins is read here, and every pin on
# another net, and every line that does not parse, is printed as a finding.
puts "readback: sdc $mode, check begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
sta::redirect_string_begin
check_setup -verbose -no_clock
set report [sta::redirect_string_end]
set stated 0
set tied 0
set live {}
foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> stated]} {
        continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name] && [llength [get_pins -quiet $name]] == 1} {
        if {[tied_pin [get_pins $name]]} {
            incr tied
        } else {
            lappend live $name
        }
    } elseif {[string trim $line] ne ""} {
        puts $line
    }
}
if {[llength $live] || $tied + [llength $live] != $stated} {
    puts "Warning: $stated unclocked register pins, of which [llength $live] are not tied to a constant: [lrange $live 0 4]"
}
puts "readback: sdc $mode, check end"
puts "readback: sdc $mode, $tied unclocked register pins tied to a constant passed over"
puts "readback: done sdc $mode"
