# SRAM macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set west_end 100.0
set gap 40.0
set halo 20.0

# Find the bank and word of each macro by its instance path
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp -nocase {bank\D{0,3}(\d)} $name -> bank]} {
        utl::error FLW 901 "Macro $name has no bank index in its path."
    }
    if {[regexp -nocase {high|_hi\M} $name]} {
        set word high
    } elseif {[regexp -nocase {low|_lo\M} $name]} {
        set word low
    } else {
        utl::error FLW 902 "Macro $name is neither the low nor the high word."
    }
    dict set macros $bank $word $inst
}

# Place the columns
# Banks 0 and 1 start at the west end, banks 2 and 3 end one halo short of
# the east edge, and the centre region takes what is left between them.
set first [dict get $macros 0 low]
set width [expr {[[$first getMaster] getWidth] / double($dbu)}]
set height [expr {[[$first getMaster] getHeight] / double($dbu)}]
set columns [list \
    0 [expr {$core_left + $west_end}] \
    1 [expr {$core_left + $west_end + $width + $gap}] \
    2 [expr {$core_right - $halo - 2 * $width - $gap}] \
    3 [expr {$core_right - $halo - $width}]]

foreach {bank x} $columns {
    set x [expr {round($x / 0.48) * 0.48}]

    # Put the low word north, pins facing south
    set inst [dict get $macros $bank low]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $height}]] -orientation R0 -exact
    puts [format "Bank %d low  %-50s R0 at %.2f %.2f" $bank [$inst getName] $x [expr {$core_top - $height}]]

    # Put the high word south, mirrored so its pins face north
    set inst [dict get $macros $bank high]
    place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX -exact
    puts [format "Bank %d high %-50s MX at %.2f %.2f" $bank [$inst getName] $x $core_bottom]
}

# Block the gaps between the macros of a row
foreach {west east} {0 1 2 3} {
    foreach word {low high} {
        set left [[[dict get $macros $west $word] getBBox] xMax]
        set right [[[dict get $macros $east $word] getBBox] xMin]
        set box [[dict get $macros $west $word] getBBox]
        set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
        puts [format "Blockage between banks %d and %d, %s row: %.2f um wide" $west $east $word [expr {($right - $left) / double($dbu)}]]
    }
}

