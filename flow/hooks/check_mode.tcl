# Constraint check of one mode

set sdc $::env(ORIOLE_MODE_SDC)
puts "Checking [file tail $sdc]"

# Load the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(ORIOLE_NETLIST)
link_design $::env(DESIGN_NAME)

# Stop on a name that matches nothing
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
set unmatched {}
foreach line [split $messages \n] {
    if {[regexp {not found|no valid objects|matches nothing} $line]} {
        lappend unmatched $line
    }
}
if {[llength $unmatched]} {
    puts [join $unmatched \n]
    puts "Unmatched names in [file tail $sdc]: [llength $unmatched]"
    exit 1
}

# Stop on an untimed endpoint or register
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set found [sta::redirect_string_end]
if {[string trim $found] ne ""} {
    puts $found
    puts "Untimed endpoints or registers in [file tail $sdc]"
    exit 1
}
puts "[file tail $sdc]: every name matches and every endpoint is constrained"

# Stop on a path between two clocks that no set_max_delay bounds
# Only the functional clocks are unrelated. In shift mode they are all
# copies of the tester clock.
if {![string match *func* $sdc]} {
    exit 0
}
set loose {}
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch eq $capture} {
            continue
        }
        foreach path [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
            if {![$path is_path_delay]} {
                lappend loose "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
            }
        }
    }
}
if {[llength $loose]} {
    puts [join [lrange $loose 0 19] \n]
    puts "Unbounded crossing paths in [file tail $sdc]: [llength $loose]"
    exit 1
}
puts "[file tail $sdc]: every path between clocks is bounded"
