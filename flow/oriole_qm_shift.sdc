# ORIOLE-QM scan shift mode

source /opt/signoff/sdc.tcl

# Define the clocks
# The tester drives every clock port with the same 25 MHz clock, so shift
# and capture are timed at 40 ns, also between domains.
foreach clock {core_clk line_clk lan_clk apb_clk} {
    create_clock -name $clock -period 40.0 [get_ports $clock]
}
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Hold test_mode on
# Each reset port then drives its domain's reset tree past the
# synchronizer, as the tester needs.
set_case_analysis 1 [get_ports test_mode]

# Set drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Set the tester budget
# Inputs change between 2 and 10 ns after the clock edge and outputs are
# strobed 10 ns before the next one.
set input_late 10.0
set input_early 2.0
set output_late 10.0
set output_early 0.0

# Time the core_clk ports
# Each chain's ports are timed on its own domain's clock, and scan_en, which
# reaches every domain, on core_clk.
set core_edge [at_mean_arrival core_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set core_inputs [concat [get_ports {core_rst_n sch_req_valid sch_req_queue[*] sch_req_length[*] scan_en}] $core_scan_in]
set core_outputs [concat [get_ports {sch_req_ready sch_enq_valid sch_enq_queue[*] sch_enq_length[*]}] $core_scan_out]
set_input_delay {*}$core_edge -max $input_late $core_inputs
set_input_delay {*}$core_edge -min $input_early $core_inputs
set_output_delay {*}$core_edge -max $output_late $core_outputs
set_output_delay {*}$core_edge -min $output_early $core_outputs

# Time the line_clk ports
set line_edge [at_mean_arrival line_clk]
set line_inputs [get_ports {line_rst_n line_rx_valid line_rx_sop line_rx_data[*] scan_in[12] scan_in[13]}]
set line_outputs [get_ports {scan_out[12] scan_out[13]}]
set_input_delay {*}$line_edge -max $input_late $line_inputs
set_input_delay {*}$line_edge -min $input_early $line_inputs
set_output_delay {*}$line_edge -max $output_late $line_outputs
set_output_delay {*}$line_edge -min $output_early $line_outputs

# Time the lan_clk ports
set lan_edge [at_mean_arrival lan_clk]
set lan_inputs [get_ports {lan_rst_n lan_tx_ready scan_in[14]}]
set lan_outputs [get_ports {lan_tx_valid lan_tx_data[*] lan_tx_last lan_tx_error scan_out[14]}]
set_input_delay {*}$lan_edge -max $input_late $lan_inputs
set_input_delay {*}$lan_edge -min $input_early $lan_inputs
set_output_delay {*}$lan_edge -max $output_late $lan_outputs
set_output_delay {*}$lan_edge -min $output_early $lan_outputs

# Time the apb_clk ports
set apb_edge [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb_edge -max $input_late $apb_inputs
set_input_delay {*}$apb_edge -min $input_early $apb_inputs
set_output_delay {*}$apb_edge -max $output_late $apb_outputs
set_output_delay {*}$apb_edge -min $output_early $apb_outputs

# Bound the crossings
source [file join [expr {[info exists ::env(ORIOLE_FLOW_DIR)] ? $::env(ORIOLE_FLOW_DIR) : [file dirname [info script]]}] oriole_qm_crossings.sdc]
