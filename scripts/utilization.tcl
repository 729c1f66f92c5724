# Routed utilization check

proc fail {message} {
    puts "utilization: FAIL, $message"
    exit 1
}

# Read the routed database
set database $::env(ORIOLE_ODB)
set target $::env(ORIOLE_TARGET)
set tolerance $::env(ORIOLE_TOLERANCE)
puts "utilization: reading $database"
if {[catch {read_db $database} message]} {
    fail "read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sort the instances by master
# Only fill and decap cells are left out, as the design review decides in
# finding D9. Tree, repair, hold and antenna cells all count.
set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
set fill_count 0
set decap_count 0
set unplaced {}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[string match sg13g2_fill_* $name]} {
        incr fill_count
        continue
    }
    if {[string match sg13g2_decap_* $name]} {
        incr decap_count
        continue
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    if {[$master isBlock]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] || [$master isEndCap]} {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    } else {
        lappend unknown "[$inst getName] ([$master getType])"
    }
}

# Refuse anything that cannot be counted
if {[llength $unplaced]} {
    fail "[llength $unplaced] cells are not placed: [lrange $unplaced 0 4]"
}
if {[llength $unknown]} {
    fail "[llength $unknown] instances are neither standard cells nor macros: [lrange $unknown 0 4]"
}
if {$cell_count == 0 || $cell_area <= 0} {
    fail "no placed standard cell"
}
if {$macro_count == 0} {
    fail "no macro"
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
if {$core_area <= 0} {
    fail "the core area is empty"
}

# Report the split
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: standard cells  %7d  %12.1f um2" $cell_count $cell_area]
puts [format "utilization: macros          %7d  %12.1f um2" $macro_count $macro_area]
puts [format "utilization: left out        %7d fill, %d decap" $fill_count $decap_count]
puts [format "utilization: core            %.1f x %.1f um  %12.1f um2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]
puts [format "utilization: %.2f%% (standard cells %.2f%%, macros %.2f%%), target %.1f%% +- %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $cell_area / $core_area}] [expr {100 * $macro_area / $core_area}] \
    [expr {100 * $target}] [expr {100 * $tolerance}]]

# Judge against the target
if {abs($utilization - $target) > $tolerance} {
    fail [format "%.2f%% is outside %.1f%% to %.1f%%" [expr {100 * $utilization}] \
        [expr {100 * ($target - $tolerance)}] [expr {100 * ($target + $tolerance)}]]
}
puts "utilization: PASS"
