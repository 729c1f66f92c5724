# Clock arrival at every sink

proc fail {message} {
    puts "clock_tree: FAIL, $message"
    exit 1
}

set mode $::env(ORIOLE_MODE)
set corner $::env(ORIOLE_CORNER)

# Load this corner's views and the layout
# Only one corner is loaded per session, because OpenSTA mixes the corners'
# latencies on generated and divided clocks when several are loaded.
foreach library [list $::env(ORIOLE_CELL_LIBERTY) $::env(ORIOLE_MACRO_LIBERTY)] {
    puts "clock_tree: note $mode $corner, reading $library"
    read_liberty $library
}
puts "clock_tree: note $mode $corner, reading $::env(ORIOLE_ODB)"
read_db $::env(ORIOLE_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(ORIOLE_ODB) holds no block"
}

# Apply the edit
if {$::env(ORIOLE_EDIT) ne ""} {
    puts "clock_tree: note $mode $corner, sourcing $::env(ORIOLE_EDIT)"
    source $::env(ORIOLE_EDIT)
}

# Read the parasitics and the constraints
# With the flag set, the SDC takes its port references from the built tree.
puts "clock_tree: note $mode $corner, reading $::env(ORIOLE_SPEF)"
read_spef $::env(ORIOLE_SPEF)
set ::clock_tree_built 1
source $::env(ORIOLE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again
# Once the SDC has asked for an arrival, the timer keeps each net's reduced
# model, and drivers or loads set after that are timed wrongly until the
# parasitics are read again.
read_spef $::env(ORIOLE_SPEF)
if {[llength [all_clocks]] == 0} {
    fail "$mode defines no clock"
}

# Collect the register clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}

# Add the macro clock pins
set macro_pins {}
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}
foreach master [dict keys $macro_masters] {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name==$master"]] {
        if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
            dict set sinks [get_full_name $pin] $pin
            dict set macro_pins [get_full_name $pin] 1
        }
    }
}
if {[dict size $macro_pins] == 0} {
    fail "no macro clock pin found"
}
puts "clock_tree: note $mode $corner, [dict size $sinks] sinks, [dict size $macro_pins] of them on macros"

# Measure the rising arrival at each sink
# The arrival is taken midway between the early and the late path, which
# with the SDC's symmetric derates is the underated arrival. The source
# edge time is taken off, so the figure counts from the clock port.
report_worst_slack -max -digits 3
set arrivals {}
set unclocked {}
dict for {name pin} $sinks {
    set early {}
    set late {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (\S+)\)} [$path tag] -> clock kind]} {
                continue
            }
            if {$kind ne "prop"} {
                fail "$clock reaches $name as an ideal clock"
            }
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
            if {$side eq "min"} {
                dict lappend early $clock $time
            } else {
                dict lappend late $clock $time
            }
        }
        $paths finish
    }
    if {[dict size $late] == 0} {
        lappend unclocked $name
        continue
    }
    dict for {clock times} $late {
        if {![dict exists $early $clock]} {
            fail "$name has a late arrival of $clock but no early one"
        }
        set arrival [expr {([tcl::mathfunc::min {*}[dict get $early $clock]] + [tcl::mathfunc::max {*}$times]) / 2}]
        dict set arrivals $clock $name $arrival
    }
}

# Pass over clock pins tied to a constant
# A spare flop has its clock on a tie cell's net and gets no edge on purpose.
# Only a net with one driver, no port and a constant Liberty function counts,
# so a register on an open or a logic net still fails.
set live {}
foreach name $unclocked {
    set pin [dict get $sinks $name]
    set constant ""
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] == 1} {
            set driver [lindex $drivers 0]
            set port [$driver liberty_port]
            if {$port ne "NULL" && [$port function] in {0 1}} {
                set constant [$port function]
            }
        }
    }
    if {$constant eq ""} {
        lappend live $name
        continue
    }
    puts "clock_tree: note $mode $corner, passing over $name, tied to $constant by [get_full_name $driver]"
}
if {[llength $live]} {
    fail "[llength $live] sinks get no rising clock edge: [lrange $live 0 4]"
}

# Report each clock
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    if {![dict exists $arrivals $clock]} {
        puts "clock_tree: row $mode $corner $clock 0 - - - 0 - -"
        continue
    }
    set times {}
    set macro_times {}
    set earliest ""
    set latest ""
    dict for {name arrival} [dict get $arrivals $clock] {
        lappend times $arrival
        if {[dict exists $macro_pins $name]} {
            lappend macro_times $arrival
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
            set earliest [list $name $arrival]
        }
        if {$latest eq "" || $arrival > [lindex $latest 1]} {
            set latest [list $name $arrival]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {[llength $macro_times]} {
        set macro_range [format "%.3f %.3f" [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
    } else {
        set macro_range "- -"
    }
    puts [format "clock_tree: note %s %s %s, earliest %s at %.3f ns, latest %s at %.3f ns" $mode $corner $clock \
        [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
    puts [format "clock_tree: row %s %s %s %d %.3f %.3f %.3f %d %s" $mode $corner $clock [llength $times] \
        [lindex $earliest 1] [lindex $latest 1] $mean [llength $macro_times] $macro_range]
}
puts "clock_tree: done $mode $corner"
