# Hold margin and antenna diodes at the macro pins, before global routing
#
# The stage of release 1.5's layout runs 1.0's hold hook and then puts a
# diode beside each macro input and each gate that a macro output drives
# (hooks/macro_diodes.tcl). A diode that legalization takes out of reach is
# given a second one.
source [file join $::env(ORIOLE_FLOW_DIR) hooks macro_hold.tcl]
source [file join $::env(ORIOLE_FLOW_DIR) hooks macro_diodes.tcl]
set diodes {}
for {set round 0} {$round < 3} {incr round} {
    set new [macro_diodes_add]
    if {![llength $new]} {
        break
    }
    macro_diodes_place $new
    lappend diodes {*}$new
}
check_placement
macro_diodes_report "before global route" $diodes
