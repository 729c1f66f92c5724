# Cells and area by unit

proc fail {message} {
    puts "unit_area: FAIL, $message"
    exit 1
}

# Read the database
if {![info exists ::env(ORIOLE_ODB)]} {
    fail "set ORIOLE_ODB to the database to read"
}
set database $::env(ORIOLE_ODB)
puts "unit_area: reading $database"
if {![file isfile $database]} {
    fail "no database $database"
}
if {[catch {read_db $database} message]} {
    fail "read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Cells that the flow adds carry these name prefixes
# They are sorted before the unit names, because clock tree buffers take the
# name of the gated clock net that they drive (clkbuf_0_u_link_table...).
set flow_prefixes {
    ANTENNA_* clkbuf_* clkload* clkdly_* delaybuf_* hold* macro_hold_* macro_tie_*
    sg13g2_tiehi_shared_* sg13g2_tielo_shared_* scan_in_buffer_* scan_out_buffer_*
    place* wire* fanout* rebuffer* load_slew* max_cap* input* output*
}

# Registers that drive a wire of the top level take the wire's name
# Map each wire to the unit whose output it is, as connected in oriole_qm.
# The banks' read data is one wire, bank_data, with 64 bits for each bank.
set wire_units {
    u_core_reset {core_reset_n}
    u_line_reset {line_reset_n}
    u_lan_reset {lan_reset_n}
    u_apb_reset {apb_reset_n}
    u_line_rx {line_wr_valid line_wr_data line_wr_sop line_wr_eop line_wr_abort line_drop_gray}
    u_line_fifo {line_wr_ready line_wr_flush fifo_valid fifo_data fifo_sop fifo_eop fifo_abort}
    u_admission {fifo_pop admit_queue admit_pending_valid admit_pending_queue admit_pending_words
        admitted_valid admitted_queue admitted_data admitted_sop admitted_eop admitted_abort
        admitted_words admitted_reserve admitted_length ev_drop_malformed ev_drop_threshold
        ev_drop_pages}
    u_enqueue {admitted_ready page_pop write_push_valid write_push_page link_write link_write_page
        link_write_next walk_page head_set_valid head_set_queue head_set_page check_queue
        commit_valid commit_queue commit_words write_pending_valid write_pending_queue
        write_pending_words release_valid release_pages write_valid write_bank write_address
        write_data sch_enq_valid sch_enq_queue sch_enq_length ev_cut ev_commit ev_word_written}
    u_dequeue {sch_req_ready request_queue start_valid start_words start_refund head_write_valid
        head_write_queue head_write_page head_write_offset read_link_page fix_valid fix_page
        read_push_valid read_push_page notice_valid notice_queue check_hold check_reading
        read_valid read_bank read_address capture_valid capture_check capture_bank capture_first
        capture_linked capture_last capture_half capture_short capture_length ev_dequeue
        ev_empty_request ev_word_read}
    u_free_stack {pop_page free_count}
    u_link_table {read_link_next fix_next walk_next walk_ready}
    u_queue_table {admit_occupancy admit_threshold request_head_page request_head_offset
        request_avail check_head_page check_head_offset thr_rdata occ_rdata}
    u_read_mux {egress_write egress_data egress_last egress_half egress_error mismatch_valid
        mismatch_length mismatch_linked ev_length_error}
    u_egress_fifo {egress_used egress_flush lan_valid lan_data lan_last lan_half lan_error lan_flush}
    u_lan_tx {lan_pop lan_tx_valid lan_tx_data lan_tx_last lan_tx_error}
    u_apb_bridge {apb_prdata apb_pready apb_pslverr cfg_valid cfg_write cfg_addr cfg_wdata}
    u_regfile {cfg_done cfg_rdata cfg_error thr_write cfg_queue thr_wdata}
}
foreach {unit wires} $wire_units {
    foreach wire $wires {
        set wire_unit($wire) $unit
    }
}

# Registers that drive a bank's inputs may take the name of the bank's port
# Flattening names the central write register and part of the read address
# after the inputs of bank 0, so give them to the units that drive them.
set bank_inputs {write_data u_enqueue write_address u_enqueue read_address u_dequeue}

# Sort every instance by its name
set instances [$block getInsts]
puts "unit_area: sorting [llength $instances] instances"
set unnamed {}
set unknown {}
foreach inst $instances {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    set id [$inst getId]
    set instance_name($id) $name
    set type [$master getType]
    set area($id) [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    set flop($id) [string match sg13g2_*df* $master_name]
    set buffer($id) [string match sg13g2_buf_* $master_name]
    set tie($id) [string match sg13g2_tie* $master_name]
    set hierarchy [regexp {^((u|g)_[^.]*)\.} $name -> unit]

    # Keep macros and physical-only cells apart
    if {[$master isBlock]} {
        set kind($id) macro
        set group($id) macros
        if {$hierarchy} {
            set label($id) [string map {\\ {}} $unit]
        }
        continue
    }
    if {[string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name] ||
            $type in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        set kind($id) physical
        set group($id) $master_name
        continue
    }

    # Match the flow's prefixes, then ties and the unit names
    set kind($id) added
    set group($id) ""
    foreach prefix $flow_prefixes {
        if {[string match $prefix $name]} {
            set group($id) $prefix
            break
        }
    }
    if {$group($id) ne ""} {
        continue
    }
    if {$tie($id)} {
        set kind($id) tie
        set group($id) "tie cells of synthesis"
        continue
    }
    set kind($id) unit
    if {[regexp {^g_bank\\\[[0-9]+\\\]\.u_bank\.([a-z_]+)\\\[} $name -> port] && [dict exists $bank_inputs $port]} {
        set label($id) [dict get $bank_inputs $port]
    } elseif {$hierarchy} {
        set label($id) [string map {\\ {}} $unit]
    } elseif {[regexp {^bank_data\\\[([0-9]+)\\\]} $name -> bit]} {
        set label($id) "g_bank\[[expr {$bit / 64}]\]"
    } elseif {[regexp {^_[0-9]+_$} $name]} {
        lappend unnamed $id
    } elseif {[regexp {^([a-z_]+)(\\\[|\$)} $name -> wire] && [info exists wire_unit($wire)]} {
        set label($id) $wire_unit($wire)
    } else {
        lappend unknown "$name ($master_name)"
    }
}
if {[llength $unknown]} {
    fail "[llength $unknown] cells fall into no group: [lrange $unknown 0 9]"
}

# Index the driver and the input nets of every cell
set sources {}
foreach inst $instances {
    set id [$inst getId]
    set inputs($id) {}
    if {$kind($id) eq "physical"} {
        continue
    }
    if {[info exists label($id)]} {
        lappend sources $id
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set driver([$net getId]) $id
        } elseif {[$iterm isInputSignal]} {
            lappend inputs($id) [$net getId]
        }
    }
}

# Give each unnamed cell the unit of the nearest register or macro it feeds
# Yosys names only registers, so the logic of every unit is anonymous
# (_12345_) in the flat netlist. Walk back from the named cells one level of
# logic at a time, also through the flow's buffers, and let the first unit
# that reaches a cell keep it.
puts "unit_area: tracing [llength $unnamed] unnamed cells back from [llength $sources] named cells"
set frontier $sources
set depth 0
while {[llength $frontier]} {
    set next {}
    foreach id $frontier {
        foreach net $inputs($id) {
            if {![info exists driver($net)]} {
                continue
            }
            set cell $driver($net)
            if {[info exists label($cell)]} {
                continue
            }
            set label($cell) $label($id)
            lappend next $cell
        }
    }
    set frontier $next
    incr depth
}
puts "unit_area: walked back $depth levels"

# Give a cell that feeds no unit the unit that drives it
# Synthesis leaves buffers on kept wires whose outputs are not read (the
# macro wrappers' read_data), and the flow removes them.
set untraced {}
foreach id [array names kind] {
    if {$kind($id) eq "unit" && ![info exists label($id)]} {
        lappend untraced $id
    }
}
puts "unit_area: tracing [llength $untraced] cells that feed no unit forward"
set changed 1
while {$changed} {
    set changed 0
    set left {}
    foreach id $untraced {
        foreach net $inputs($id) {
            if {[info exists driver($net)] && [info exists label($driver($net))]} {
                set label($id) $label($driver($net))
                set changed 1
                break
            }
        }
        if {![info exists label($id)]} {
            lappend left $id
        }
    }
    set untraced $left
}
set untraced {}
foreach id [array names kind] {
    if {$kind($id) ne "unit"} {
        continue
    }
    if {[info exists label($id)]} {
        set group($id) $label($id)
    } else {
        lappend untraced $instance_name($id)
    }
}
if {[llength $untraced]} {
    fail "[llength $untraced] unnamed cells feed no unit: [lrange [lsort $untraced] 0 9]"
}

# Sum each group
set total_cells 0
set total_area 0.0
set total_flops 0
set total_buffers 0
set total_ties 0
foreach id [array names kind] {
    set key [list $kind($id) $group($id)]
    if {![info exists count($key)]} {
        set count($key) 0
        set flops($key) 0
        set sum($key) 0.0
    }
    incr count($key)
    incr flops($key) $flop($id)
    set sum($key) [expr {$sum($key) + $area($id)}]
    if {$kind($id) in {unit added tie}} {
        incr total_cells
        incr total_flops $flop($id)
        incr total_buffers $buffer($id)
        incr total_ties $tie($id)
        set total_area [expr {$total_area + $area($id)}]
    }
}

# Print the table
# Shares are of the standard-cell area, without macros and physical cells.
puts [format "unit_area: %-8s %-26s %7s %6s %12s %7s" kind group cells flops area_um2 share]
foreach kind_name {unit added tie macro physical} {
    set rows {}
    foreach key [array names count] {
        if {[lindex $key 0] eq $kind_name} {
            lappend rows [list [lindex $key 1] $count($key) $flops($key) $sum($key)]
        }
    }
    foreach row [lsort -real -decreasing -index 3 $rows] {
        lassign $row name cells flop_count cell_area
        set share ""
        if {$kind_name in {unit added tie}} {
            set share [format "%6.2f%%" [expr {100 * $cell_area / $total_area}]]
        }
        puts [format "unit_area: %-8s %-26s %7d %6d %12.1f %7s" $kind_name $name $cells $flop_count $cell_area $share]
    }
}
puts [format "unit_area: standard cells %d, %.1f um2, %d flops, %d buffers, %d tie cells" \
    $total_cells $total_area $total_flops $total_buffers $total_ties]
puts "unit_area: done"
