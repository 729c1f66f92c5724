# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the centre region and the band from the macros
set centre_west 0
set centre_east [[$block getDieArea] xMax]
set band_bottom 0
set band_top [[$block getDieArea] yMax]
set die_middle [expr {$centre_east / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $die_middle} {
        set centre_west [expr {max($centre_west, [$box xMax])}]
    } else {
        set centre_east [expr {min($centre_east, [$box xMin])}]
    }
    if {[$box yMin] > $band_top / 2} {
        set band_top [expr {min($band_top, [$box yMin])}]
    } else {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
}
set margin [expr {20 * $dbu}]
set centre [format "%.2f-%.2f" [expr {($centre_west + $margin) / double($dbu)}] [expr {($centre_east - $margin) / double($dbu)}]]
set band [format "%.2f-%.2f" [expr {($band_bottom + $margin) / double($dbu)}] [expr {($band_top - $margin) / double($dbu)}]]

# Read the pin order
set pins {north {} south {} west {}}
set file [open $::env(ORIOLE_PIN_ORDER)]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line edge pin
    if {[$block findBTerm $pin] eq "NULL"} {
        utl::error FLW 940 "Pin order names $pin, which the design does not have."
    }
    dict lappend pins $edge $pin
}
close $file

set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
set listed [llength [concat {*}[dict values $pins]]]
if {$listed != $signals} {
    utl::error FLW 941 "Pin order lists $listed pins, the design has $signals."
}

# Keep each edge in its order within its region
set_io_pin_constraint -pin_names [dict get $pins north] -region top:$centre -group -order
set_io_pin_constraint -pin_names [dict get $pins south] -region bottom:$centre -group -order
set_io_pin_constraint -pin_names [dict get $pins west] -region left:$band -group -order
puts "Pins: [llength [dict get $pins north]] north and [llength [dict get $pins south]] south over $centre um, [llength [dict get $pins west]] west over $band um"
