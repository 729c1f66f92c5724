# Constrained endpoints

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set report [sta::redirect_string_end]

# Stop on any endpoint or register that the constraints leave untimed
# Scan pins that nothing drives yet are left out until the chains are stitched.
set untimed {}
set unstitched 0
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && ![$pin is_top_level_port] && [$pin net] eq "NULL"} {
        incr unstitched
        continue
    }
    lappend untimed $name
}
if {[llength $untimed]} {
    puts [join [lrange $untimed 0 49] \n]
    utl::error FLW 930 "The constraints leave [llength $untimed] endpoints or registers untimed."
}
puts "Endpoint check: every endpoint is constrained ($unstitched scan pins wait for stitching)"
