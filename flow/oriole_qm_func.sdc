# ORIOLE-QM functional mode

source /opt/signoff/sdc.tcl

# Define the clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name line_clk -period 12.860 [get_ports line_clk]
create_clock -name lan_clk -period 8.000 [get_ports lan_clk]
create_clock -name apb_clk -period 20.000 [get_ports apb_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.386 [get_clocks line_clk]
set_clock_uncertainty -setup 0.240 [get_clocks lan_clk]
set_clock_uncertainty -setup 0.600 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Hold the test inputs off
# Neither the reset bypass nor the scan enable moves in functional use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Set drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Time the ingress on line_clk
set line_edge [at_mean_arrival line_clk]
set line_inputs [get_ports {line_rx_valid line_rx_sop line_rx_data[*]}]
set_input_delay {*}$line_edge -max 5.8 $line_inputs
set_input_delay {*}$line_edge -min 0.0 $line_inputs

# Time the scheduler port on core_clk
set core_edge [at_mean_arrival core_clk]
set scheduler_inputs [get_ports {sch_req_valid sch_req_queue[*] sch_req_length[*]}]
set scheduler_outputs [get_ports {sch_req_ready sch_enq_valid sch_enq_queue[*] sch_enq_length[*]}]
set_input_delay {*}$core_edge -max 4.3 $scheduler_inputs
set_input_delay {*}$core_edge -min 0.0 $scheduler_inputs
set_output_delay {*}$core_edge -max 3.9 $scheduler_outputs
set_output_delay {*}$core_edge -min 0.0 $scheduler_outputs

# Time the egress on lan_clk
set lan_edge [at_mean_arrival lan_clk]
set egress_outputs [get_ports {lan_tx_valid lan_tx_data[*] lan_tx_last lan_tx_error}]
set_input_delay {*}$lan_edge -max 3.6 [get_ports lan_tx_ready]
set_input_delay {*}$lan_edge -min 0.0 [get_ports lan_tx_ready]
set_output_delay {*}$lan_edge -max 3.6 $egress_outputs
set_output_delay {*}$lan_edge -min 0.0 $egress_outputs

# Time the APB on apb_clk
set apb_edge [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 8.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 8.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Bound the resets
# A reset port is asynchronous to every clock and reaches only its domain's
# synchronizer, so bound it like a crossing and cut its hold check. Recovery
# and removal of the domain are timed from the synchronizer output.
set reset_ports [get_ports {core_rst_n line_rst_n lan_rst_n apb_rst_n}]
set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Time the scan ports on their chains' clocks
# The chains carry no functional data while scan_en is low, so their ports
# get a nominal 1 ns outside the block. Shift mode holds the tester budget.
set scan_outside 1.0
foreach {clock chains} {core_clk {0 1 2 3 4 5 6 7 8 9 10 11} line_clk {12 13} lan_clk {14} apb_clk {15}} {
    set edge [at_mean_arrival $clock]
    set scan_inputs [get_ports [lmap chain $chains {format "scan_in\[%d\]" $chain}]]
    set scan_outputs [get_ports [lmap chain $chains {format "scan_out\[%d\]" $chain}]]
    set_input_delay {*}$edge -max $scan_outside $scan_inputs
    set_input_delay {*}$edge -min 0.0 $scan_inputs
    set_output_delay {*}$edge -max $scan_outside $scan_outputs
    set_output_delay {*}$edge -min 0.0 $scan_outputs
}

# Bound the crossings
source [file join [expr {[info exists ::env(ORIOLE_FLOW_DIR)] ? $::env(ORIOLE_FLOW_DIR) : [file dirname [info script]]}] oriole_qm_crossings.sdc]
