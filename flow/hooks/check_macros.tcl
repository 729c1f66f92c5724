# Macro legality

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    utl::error FLW 910 "Found [llength $macros] macros, expected 8."
}

set problems 0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]

    # Check status, grid and outline
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        utl::warn FLW 911 "$name is [$inst getPlacementStatus], not fixed."
        incr problems
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::warn FLW 912 "$name is off the manufacturing grid."
        incr problems
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::warn FLW 913 "$name lies outside the core."
        incr problems
    }

    # Check row and orientation, pins toward the band
    set north [expr {([$box yMin] + [$box yMax]) / 2 > $middle}]
    set orient [$inst getOrient]
    if {($north && $orient ne "R0") || (!$north && $orient ne "MX")} {
        utl::warn FLW 914 "$name is $orient in the [expr {$north ? "north" : "south"} ] row."
        incr problems
    }

    # Check overlaps
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            utl::warn FLW 915 "$name overlaps [$other getName]."
            incr problems
        }
    }
}

if {$problems} {
    utl::error FLW 916 "$problems macro placement problems."
}
puts "Macro check: 8 macros fixed, inside the core, in their rows and orientations"
