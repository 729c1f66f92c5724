# Readback of one corner's timing model

set corner $::env(READBACK_CORNER)
set model $::env(READBACK_MODEL)

proc verdict {passed text} {
    puts "readback: [expr {$passed ? "PASS" : "FAIL"}] liberty $::corner $text"
}

# Read the kit's cells for the port driver, then the model
# Every warning between the markers counts against the model or the wrapper.
puts "readback: liberty $corner, reading $::env(READBACK_KIT_LIBERTY)"
read_liberty $::env(READBACK_KIT_LIBERTY)
puts "readback: liberty $corner, begin"
puts "readback: liberty $corner, reading $model"
read_liberty $model

# Wrap the model in a netlist with the routed netlist's ports
set declarations {}
set handle [open $::env(READBACK_NETLIST)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(sg13g2_|RM_IHP|assign|endmodule)} $line]} {
        break
    }
}
close $handle
set wrapper [open $::env(READBACK_WRAPPER) w]
puts $wrapper "module oriole_qm_wrapper ([join [lmap entry $declarations {lindex $entry 2}] {, }]);"
foreach entry $declarations {
    lassign $entry direction range name
    puts $wrapper "  $direction $range $name;"
}
puts $wrapper "  oriole_qm u_block ([join [lmap entry $declarations {format {.%s(%s)} [lindex $entry 2] [lindex $entry 2]}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
puts "readback: liberty $corner, reading $::env(READBACK_WRAPPER) with [llength $declarations] port declarations"
read_verilog $::env(READBACK_WRAPPER)
link_design oriole_qm_wrapper
puts "readback: liberty $corner, end"

# Match the model's pins with the pin order and the supply pins
set expected {VDD 1 VSS 1}
set handle [open $::env(READBACK_PINS)]
while {[gets $handle line] >= 0} {
    if {![string match "#*" $line] && [llength $line] == 2} {
        dict set expected [lindex $line 1] 1
    }
}
close $handle
set pins [lmap pin [get_pins u_block/*] {string range [get_full_name $pin] 8 end}]
set extra [lmap name $pins {expr {[dict exists $expected $name] ? [continue] : $name}}]
set absent [lmap name [dict keys $expected] {expr {$name in $pins ? [continue] : $name}}]
verdict [expr {[llength $pins] > 0 && [llength $extra] == 0 && [llength $absent] == 0}] \
    "cell oriole_qm with [llength $pins] pins against [dict size $expected] in the pin order with VDD and VSS[expr {[llength $extra] ? ", extra [lrange $extra 0 4]" : ""}][expr {[llength $absent] ? ", absent [lrange $absent 0 4]" : ""}]"

# Clock the wrapper at the specification's periods
# The clocks stay ideal. OpenSTA then takes the model's clock tree path off
# its clock pin, so the block's registers see the ideal edge, which is how
# the port budgets count from the mean clock arrival inside the block.
foreach {clock period setup} {core_clk 8.695 0.261 line_clk 12.860 0.386 lan_clk 8.000 0.240 apb_clk 20.000 0.600} {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold 0.050 [get_clocks $clock]
}

# Set the specification's port budgets, drivers and loads
set interfaces {
    ingress line_clk input {line_rx_valid line_rx_sop line_rx_data[*]} 5.8
    scheduler core_clk input {sch_req_valid sch_req_queue[*] sch_req_length[*]} 4.3
    scheduler core_clk output {sch_req_ready sch_enq_valid sch_enq_queue[*] sch_enq_length[*]} 3.9
    egress lan_clk input {lan_tx_ready} 3.6
    egress lan_clk output {lan_tx_valid lan_tx_data[*] lan_tx_last lan_tx_error} 3.6
    APB apb_clk input {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} 8.0
    APB apb_clk output {apb_prdata[*] apb_pready apb_pslverr} 8.0
}
foreach {interface clock direction names budget} $interfaces {
    set ports [get_ports $names]
    set_${direction}_delay -clock $clock -max $budget $ports
    set_${direction}_delay -clock $clock -min 0.0 $ports
}
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Time the worst path of each interface and direction
set misses {}
set worst_setup ""
set worst_hold ""
foreach {interface clock direction names budget} $interfaces {
    set ports [get_ports $names]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set results {}
    foreach delay {max min} {
        set worst ""
        foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]]
            }
        }
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        if {$worst eq ""} {
            lappend results - -
            lappend misses "$interface $direction $check has no path"
            continue
        }
        lassign $worst slack port
        lappend results [format %+.3f $slack] $port
        if {$slack < 0} {
            lappend misses "$interface $direction $check [format %+.3f $slack] ns at $port"
        }
        set key [expr {$check eq "setup" ? "worst_setup" : "worst_hold"}]
        if {[set $key] eq "" || $slack < [lindex [set $key] 0]} {
            set $key [list $slack "$port, $interface $direction"]
        }
        report_checks $side $port -path_delay $delay -format full_clock_expanded -digits 3
    }
    puts "readback: budget|$interface $direction|$budget ns on $clock|[join $results |]"
}
set summary "[expr {[llength $interfaces] / 5}] interface budgets"
foreach {check worst} [list setup $worst_setup hold $worst_hold] {
    if {$worst ne ""} {
        append summary [format ", worst %s %+.3f ns (%s)" $check {*}$worst]
    }
}
verdict [expr {[llength $misses] == 0}] "$summary[expr {[llength $misses] ? ", missed: [join $misses {, }]" : ""}]"
puts "readback: done liberty $corner"
