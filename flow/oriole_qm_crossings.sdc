# ORIOLE-QM clock domain crossings

# Every crossing carries Gray pointers or handshake levels through a qm_sync,
# and held data that stays stable while the synchronized control says so.
# Bound each at 8.0 ns without clock latency, so that the bits of one pointer
# reach their synchronizer within a period of the capturing clock, and cut
# hold, which has no meaning between unrelated clocks. A synchronizer is
# named by its data pin, so that scan_en and the chain into its scan input
# keep their own timing in shift mode.

# Bound the write pointer, flush handshake and drop count into core_clk
set launch [get_clocks line_clk]
set capture [get_pins {u_line_fifo.u_write_gray_sync.stage1*/D u_line_fifo.u_line_request_sync.stage1*/D u_line_fifo.u_line_ack_sync.stage1*/D u_regfile.u_line_drop_sync.stage1*/D}]
set_max_delay 8.0 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Bound the read pointer and flush handshake into line_clk
set launch [get_clocks core_clk]
set capture [get_pins {u_line_fifo.u_read_gray_sync.stage1*/D u_line_fifo.u_core_request_sync.stage1*/D u_line_fifo.u_core_ack_sync.stage1*/D}]
set_max_delay 8.0 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Bound the line FIFO entries, which the core reads only behind the
# synchronized write pointer
set launch [get_cells {u_line_fifo.entries*}]
set capture [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Bound the write pointer and flush handshake into lan_clk
set launch [get_clocks core_clk]
set capture [get_pins {u_egress_fifo.u_write_gray_sync.stage1*/D u_egress_fifo.u_core_request_sync.stage1*/D u_egress_fifo.u_core_ack_sync.stage1*/D}]
set_max_delay 8.0 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Bound the read pointer and flush handshake into core_clk
set launch [get_clocks lan_clk]
set capture [get_pins {u_egress_fifo.u_read_gray_sync.stage1*/D u_egress_fifo.u_lan_request_sync.stage1*/D u_egress_fifo.u_lan_ack_sync.stage1*/D}]
set_max_delay 8.0 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Bound the egress FIFO entries, which the LAN side reads only behind the
# synchronized write pointer
set launch [get_cells {u_egress_fifo.entries*}]
set capture [get_clocks lan_clk]
set_max_delay 8.0 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Bound the access request and flush handshake into core_clk
set launch [get_clocks apb_clk]
set capture [get_pins {u_apb_bridge.u_access_request_sync.stage1*/D u_apb_bridge.u_apb_request_sync.stage1*/D u_apb_bridge.u_apb_ack_sync.stage1*/D}]
set_max_delay 8.0 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Bound the access acknowledge and flush handshake into apb_clk
set launch [get_clocks core_clk]
set capture [get_pins {u_apb_bridge.u_access_ack_sync.stage1*/D u_apb_bridge.u_core_request_sync.stage1*/D u_apb_bridge.u_core_ack_sync.stage1*/D}]
set_max_delay 8.0 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Bound the held APB access, write flag, address and write data
# The bridge loads it only at the apb_clk edge that raises the access
# request, which waits for every flush and acknowledge to end, so it is held
# from request to acknowledge also across an APB reset. The core takes it
# two synchronizer stages after the request.
set launch [get_cells {u_apb_bridge.held_*}]
set capture [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture

# Bound the APB response, held from acknowledge until the request falls
set launch [get_cells {u_apb_bridge.response_*}]
set capture [get_clocks apb_clk]
set_max_delay 8.0 -ignore_clock_latency -from $launch -to $capture
set_false_path -hold -from $launch -to $capture
