#!/usr/bin/env tclsh
# Pin order generator

if {[llength $argv] != 2} {
    puts stderr "usage: make_pin_order.tcl TOP.sv PINS"
    exit 2
}
lassign $argv source_file pin_file

# Read the port list of the top module
set file [open $source_file]
set text [read $file]
close $file
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text
set start [string first "module oriole_qm" $text]
if {$start < 0} {
    puts stderr "make_pin_order: no module oriole_qm in $source_file"
    exit 1
}
set text [string range $text $start end]
regsub {^module\s+oriole_qm\s*#\s*\((?:[^()]|\([^()]*\))*\)} $text {module oriole_qm } text
set first [expr {[string first ( $text] + 1}]
set header [string range $text $first [expr {[string first ");" $text] - 1}]]

# Expand every port into its bits
set bits {}
set range {}
foreach item [split $header ,] {
    if {[regexp {\m(input|output|inout)\M} $item]} {
        set range {}
        regexp {\[\s*(\d+)\s*:\s*(\d+)\s*\]} $item -> range_high range_low
        if {[info exists range_high]} {
            set range [list $range_high $range_low]
            unset range_high range_low
        }
    }
    if {![regexp {(\w+)\s*$} [string trim $item] -> name]} {
        continue
    }
    if {$range eq {}} {
        lappend bits [list $name $name]
    } else {
        lassign $range high low
        for {set index $low} {$index <= $high} {incr index} {
            lappend bits [list $name "$name\[$index\]"]
        }
    }
}

# Assign edges
# North carries the ingress, south the scheduler and egress with core_clk
# between them, and west the rest within the logic band.
set edges {north {} south_west {} south_middle {} south_east {} west {}}
foreach bit $bits {
    lassign $bit name pin
    switch -glob -- $name {
        line_clk - line_rx_* { set edge north }
        sch_* { set edge south_west }
        core_clk { set edge south_middle }
        lan_clk - lan_tx_* { set edge south_east }
        apb_* - *_rst_n - test_mode - scan_en - scan_in - scan_out { set edge west }
        default {
            puts stderr "make_pin_order: no edge for port $name"
            exit 1
        }
    }
    dict lappend edges $edge $pin
}

# Write one line per pin, west to east and south to north
set out [open $pin_file w]
puts $out "# ORIOLE-QM pin order"
foreach edge {north south_west south_middle south_east west} {
    set side [lindex [split $edge _] 0]
    foreach pin [dict get $edges $edge] {
        puts $out "$side $pin"
    }
}
close $out
puts "make_pin_order: [llength $bits] pins written to $pin_file"
