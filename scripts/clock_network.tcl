# Netlist and net loads of a routed database

proc fail {message} {
    puts "clock_network: FAIL, $message"
    exit 1
}

foreach name {ORIOLE_ODB ORIOLE_SPEF ORIOLE_LIBERTY ORIOLE_DUMP} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}

# Load one corner's views, the layout and its parasitics
foreach library $::env(ORIOLE_LIBERTY) {
    if {![file isfile $library]} {
        fail "no Liberty file $library"
    }
    puts "clock_network: reading $library"
    read_liberty $library
}
foreach file [list $::env(ORIOLE_ODB) $::env(ORIOLE_SPEF)] {
    if {![file isfile $file]} {
        fail "no $file"
    }
}
puts "clock_network: reading $::env(ORIOLE_ODB)"
read_db $::env(ORIOLE_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(ORIOLE_ODB) holds no block"
}

# Read the parasitics with their own divider, as sign-off does
puts "clock_network: reading $::env(ORIOLE_SPEF)"
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ORIOLE_SPEF)] 1]
read_spef $::env(ORIOLE_SPEF)
sta::set_path_divider /
set scene [sta::cmd_scene]

set dump [open $::env(ORIOLE_DUMP) w]
puts $dump "database\t[file normalize $::env(ORIOLE_ODB)]\t[file size $::env(ORIOLE_ODB)]\t[file mtime $::env(ORIOLE_ODB)]"
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Write the pins of every master in use, with Liberty's input capacitance
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    set cell [sta::find_liberty_cell $name]
    puts $dump "master\t$name\t[$master getType]\t[expr {$cell ne "NULL"}]"
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set capacitance 0
        if {$cell ne "NULL"} {
            set port [$cell find_liberty_port [$mterm getName]]
            if {$port ne "NULL"} {
                set capacitance [$port capacitance $scene max]
            }
        }
        puts $dump "mpin\t$name\t[$mterm getName]\t[$mterm getIoType]\t$capacitance"
    }
}

# Write every cell with its signal pins
# Names lose the database's escapes, as in sign-off's power table.
set cells 0
set pins 0
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set name [string map {\\ {}} [$inst getName]]
    puts $dump [format "cell\t%s\t%s\t%.2f\t%.2f" $name [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr cells
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [string map {\\ {}} [$net getName]]}]
        puts $dump "pin\t$name\t[[$iterm getMTerm] getName]\t$net_name"
        incr pins
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $dump "port\t[$bterm getName]\t[$bterm getIoType]\t[string map {\\ {}} [$net getName]]"
}
puts "clock_network: $cells cells, $pins signal pins"

# Write each signal net's capacitance from the parasitics
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
        fail "the timer has no net [$net getName]"
    }
    puts $dump [format "net\t%s\t%.6e\t%.6e\t%.6e" [string map {\\ {}} [$net getName]] \
        [$sta_net capacitance $scene max] [$sta_net pin_capacitance $scene max] [$sta_net wire_capacitance $scene max]]
    incr nets
}
puts $dump "end\t$cells\t$pins\t$nets"
close $dump
puts "clock_network: $nets nets written to $::env(ORIOLE_DUMP)"
puts "clock_network: done"
