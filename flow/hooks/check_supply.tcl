# Supply connections

set block [ord::get_db_block]

# Check every supply pin of every instance
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            if {$open < 10} {
                utl::warn FLW 920 "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net."
            }
            incr open
        }
    }
}
if {$open} {
    utl::error FLW 921 "$open supply pins are unconnected."
}

# Check that each net reaches every pin through the grid
# Before placement only the macros and the grid itself can be judged.
set stage [expr {[info exists check_placed_cells] ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$stage -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
        utl::error FLW 922 "Supply $net fails its grid check: $message"
    }
}
puts "Supply check: every supply pin is connected and both grids are whole"
