# Clock networks of a routed database

proc fail {message} {
    puts "clock_tree_summary: FAIL, $message"
    exit 1
}

foreach name {ORIOLE_ODB ORIOLE_SPEF ORIOLE_SDC ORIOLE_CELL_LIBERTY ORIOLE_MACRO_LIBERTY ORIOLE_DUMP} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach file [list $::env(ORIOLE_CELL_LIBERTY) $::env(ORIOLE_MACRO_LIBERTY) $::env(ORIOLE_ODB) $::env(ORIOLE_SPEF) \
        $::env(ORIOLE_SDC)] {
    if {![file isfile $file]} {
        fail "no $file"
    }
}

# Load the typical views and the layout
foreach library [list $::env(ORIOLE_CELL_LIBERTY) $::env(ORIOLE_MACRO_LIBERTY)] {
    puts "clock_tree_summary: reading $library"
    read_liberty $library
}
puts "clock_tree_summary: reading $::env(ORIOLE_ODB)"
read_db $::env(ORIOLE_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(ORIOLE_ODB) holds no block"
}

# Read the parasitics and the constraints
# With the flag set, the SDC takes its port references from the built tree.
# The parasitics are read again after the SDC, because the timer keeps the
# reduced nets of any arrival that the SDC asked for.
puts "clock_tree_summary: reading $::env(ORIOLE_SPEF)"
read_spef $::env(ORIOLE_SPEF)
set ::clock_tree_built 1
source $::env(ORIOLE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ORIOLE_SPEF)
if {[llength [all_clocks]] == 0} {
    fail "$::env(ORIOLE_SDC) defines no clock"
}

# Find the clock ports
set ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set ports [get_full_name $source] [get_name $clock]
    }
}

# Walk each clock network from its port
# A buffer, inverter or delay cell on input A, or a clock gate on CLK,
# passes the clock on. A macro pin or a CLK pin of any other cell is a sink.
set dump [open $::env(ORIOLE_DUMP) w]
puts $dump "database\t[file normalize $::env(ORIOLE_ODB)]\t[file size $::env(ORIOLE_ODB)]"
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set nets {}
set sinks {}
set cells 0
dict for {port clock} $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "the clock source $port is not a port with a net"
    }
    set queue [list [list [$bterm getNet] $port]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net driver
        dict set nets [$net getName] [list $clock $driver]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [string map {\\ {}} [$inst getName]]
            set pin [[$iterm getMTerm] getName]
            set output ""
            if {[$master isBlock]} {
                set kind macro
            } elseif {$pin eq "CLK" && [$master findMTerm GCLK] ne "NULL"} {
                set kind gate
                set output GCLK
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
                set kind tree
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] eq "OUTPUT"} {
                        set output [$mterm getName]
                    }
                }
            } elseif {$pin eq "CLK"} {
                set kind register
            } else {
                set kind other
            }
            if {$output eq ""} {
                puts $dump "sink\t$clock\t$name/$pin\t$kind\t[$master getName]\t$driver"
                dict set sinks $name/$pin $kind
                continue
            }
            lassign [$inst getLocation] x y
            puts $dump [format "cell\t%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f" $clock $name [$master getName] $kind $driver \
                [expr {$x / $dbu}] [expr {$y / $dbu}]]
            incr cells
            set below [[$inst findITerm $output] getNet]
            if {$below ne "NULL"} {
                lappend queue [list $below $name]
            }
        }
    }
}
puts "clock_tree_summary: [dict size $ports] clock ports, $cells clock cells, [dict size $sinks] sinks,\
    [dict size $nets] nets"

# Measure the routed length of every clock net
# The database's nets are passed to the router's own report one by one, as
# report_wire_length does, because that command finds nets by name and loses
# those with escaped brackets.
set report [file rootname $::env(ORIOLE_DUMP)].wire.csv
suppress_message GRT 240
grt::create_wl_report_file $report 0
dict for {net entry} $nets {
    grt::report_net_wire_length [$block findNet $net] 0 1 0 $report
}
set channel [open $report]
gets $channel
set lengths {}
while {[gets $channel line] >= 0} {
    set fields [split [string trim $line] " "]
    if {[llength $fields] < 3 || [lindex $fields 0] ne "drt:"} {
        fail "cannot read the line '$line' of $report"
    }
    dict set lengths [lindex $fields 1] [lindex $fields 2]
}
close $channel
dict for {net entry} $nets {
    if {![dict exists $lengths $net]} {
        fail "report_wire_length gave no length for the clock net $net"
    }
    puts $dump "net\t[lindex $entry 0]\t[string map {\\ {}} $net]\t[lindex $entry 1]\t[dict get $lengths $net]"
}

# Read the slew at each register and macro clock pin
# The timer counts the macros' clock pins among its registers, so each pin
# is taken once.
set slews {}
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet */A_CLK] [get_pins -quiet */B_CLK]] {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name] && ![dict exists $slews $name]} {
        dict set slews $name [get_property $pin slew_max]
        puts $dump "slew\t$name\t[dict get $slews $name]"
    }
}
puts $dump "end\t$cells\t[dict size $sinks]\t[dict size $nets]\t[dict size $slews]"
close $dump
puts "clock_tree_summary: [dict size $slews] clock pin slews written to $::env(ORIOLE_DUMP)"
puts "clock_tree_summary: done"
