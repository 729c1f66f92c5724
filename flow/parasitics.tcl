# Layer parasitics for estimation, by corner
#
# Sign-off times the slow corner with maximum RC and the fast corner with
# minimum RC: its SPEF of the slow corner gives capacitance 1.12 times the
# nominal extraction and that of the fast corner 0.88 times (run R6), while
# the platform's setRC.tcl gives one nominal set to every corner. In run R6
# the flow closed setup at +0.13 ns on nominal parasitics, and sign-off read
# -0.25 ns on the same layout at the slow corner. So each estimate here takes
# the platform's values with the capacitance scaled per corner, and the ECO
# reads the extracted SPEF with the same scales (flow/eco.tcl).
#
# The platform also gives each via a tenth of the resistance that the kit's
# technology LEF gives it (2 ohm for Via1 to Via4 against 20). Estimates use
# the LEF's values here; extraction takes its own and is not changed by them.
source $::env(PLATFORM_DIR)/setRC.tcl

namespace eval ::oriole_rc {
    variable scales [dict create slow $::env(ORIOLE_RC_SLOW_CAP_SCALE) fast $::env(ORIOLE_RC_FAST_CAP_SCALE)]
}

# Apply the platform's layer and wire values with the capacitance scaled
# Every set_layer_rc -layer and set_wire_rc line of the platform's file is
# read; one that does not parse stops the stage.
proc ::oriole_rc::apply {file} {
    variable scales
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set applied 0
    foreach line $lines {
        set line [string trim $line]
        if {![regexp {^set_(layer|wire)_rc\s} $line] || [regexp {\s-via\s} $line]} {
            continue
        }
        if {![regexp {^set_(layer)_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$} $line -> kind name res cap] &&
            ![regexp {^set_(wire)_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$} $line -> kind name res cap]} {
            error "parasitics: cannot read '$line' in $file"
        }
        dict for {corner scale} $scales {
            set scaled [expr {$cap * $scale}]
            if {$kind eq "layer"} {
                set_layer_rc -corner $corner -layer $name -resistance $res -capacitance $scaled
            } else {
                set_wire_rc -corner $corner $name -resistance $res -capacitance $scaled
            }
        }
        incr applied
    }
    if {$applied == 0} {
        error "parasitics: no layer or wire values in $file"
    }
    puts "parasitics: $applied layer and wire values scaled per corner ($scales)"
}

::oriole_rc::apply $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer kilohms} {Via1 20.0e-3 Via2 20.0e-3 Via3 20.0e-3 Via4 20.0e-3 TopVia1 4.0e-3 TopVia2 2.2e-3} {
    set_layer_rc -via $layer -resistance $kilohms
}
