# Put the changed nets' routes into the patched database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_patched.odb 6_0_start.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Encode one net's wire from its paths
proc route_net {name body} {
    global block tech
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO routes: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        error "ECO routes: $name is routed already"
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach line [split [string trim $body] \n] {
        set arguments [lassign $line command]
        switch $command {
            newPath {
                set layer [$tech findLayer [lindex $arguments 0]]
                if {$layer eq "NULL"} {
                    error "ECO routes: $name uses an unknown layer [lindex $arguments 0]"
                }
                $encoder newPath $layer ROUTED
            }
            addPoint {
                if {[llength $arguments] != 2} {
                    error "ECO routes: $name has a point with an extension, which this script does not encode"
                }
                $encoder addPoint {*}$arguments
            }
            addVia {
                set via [$tech findVia [lindex $arguments 0]]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    error "ECO routes: $name uses [lindex $arguments 0], which is not a via of the technology"
                }
            }
            addRect {
                $encoder addRect {*}$arguments
            }
            default {
                error "ECO routes: $name: '$line' is not understood"
            }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

source $::env(RESULTS_DIR)/6_0_routes.tcl
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "ECO routes: [llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
}
puts "ECO routes: every net with two or more pins has a wire"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
