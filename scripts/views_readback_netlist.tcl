# Readback of the netlist against the kit

proc verdict {passed text} {
    puts "readback: [expr {$passed ? "PASS" : "FAIL"}] netlist $text"
}

# Read the kit's LEF and slow Liberty
foreach file $::env(READBACK_KIT_LEF) {
    puts "readback: netlist, reading $file"
    read_lef $file
}
foreach file $::env(READBACK_KIT_LIBERTY) {
    puts "readback: netlist, reading $file"
    read_liberty $file
}

# Read and link the netlist
puts "readback: netlist, reading $::env(READBACK_NETLIST)"
read_verilog $::env(READBACK_NETLIST)
link_design oriole_qm
set block [ord::get_db_block]

# Find every master in the kit's LEF and Liberty
set masters {}
foreach inst [get_cells *] {
    dict incr masters [get_property $inst ref_name]
}
set missing {}
dict for {name count} $masters {
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        lappend missing "$name (LEF)"
    }
    if {[get_lib_cells -quiet $name] eq ""} {
        lappend missing "$name (Liberty)"
    }
}
set instances [tcl::mathop::+ {*}[dict values $masters]]
set placed [llength [$block getInsts]]
verdict [expr {[llength $missing] == 0 && $instances > 0 && $placed == $instances}] \
    "$instances instances of [dict size $masters] masters, [llength $missing] missing from the kit's LEF or Liberty[expr {[llength $missing] ? " ([lrange $missing 0 4])" : ""}], $placed linked in OpenROAD"

# Match the ports with the pin order
set expected {}
set handle [open $::env(READBACK_PINS)]
while {[gets $handle line] >= 0} {
    if {![string match "#*" $line] && [llength $line] == 2} {
        dict set expected [lindex $line 1] 1
    }
}
close $handle
set ports [lmap port [get_ports *] {get_full_name $port}]
set extra [lmap name $ports {expr {[dict exists $expected $name] ? [continue] : $name}}]
set absent [lmap name [dict keys $expected] {expr {$name in $ports ? [continue] : $name}}]
verdict [expr {[llength $extra] == 0 && [llength $absent] == 0}] \
    "[llength $ports] ports against [dict size $expected] in the pin order[expr {[llength $extra] ? ", extra [lrange $extra 0 4]" : ""}][expr {[llength $absent] ? ", absent [lrange $absent 0 4]" : ""}]"
puts "readback: done netlist"
