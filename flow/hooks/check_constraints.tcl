# Constraint checks on the netlist

# Read each mode's SDC in a session of its own
set checker [file join $::env(ORIOLE_FLOW_DIR) hooks check_mode.tcl]
foreach mode {func shift} {
    set ::env(ORIOLE_MODE_SDC) [file join $::env(ORIOLE_FLOW_DIR) oriole_qm_$mode.sdc]
    set ::env(ORIOLE_NETLIST) [file join $::env(RESULTS_DIR) 1_2_yosys.v]
    if {[catch {exec [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}] -no_init -no_splash -exit $checker >@ stdout 2>@ stderr}]} {
        utl::error FLW 950 "The $mode constraints fail their check."
    }
}
