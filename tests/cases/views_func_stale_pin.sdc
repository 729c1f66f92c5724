# Func hand-off constraint on a pointer bit that the netlist lacks
set_max_delay -ignore_clock_latency -from [get_clocks {line_clk}] -to [get_pins {u_line_fifo.u_write_gray_sync.stage1[5]$_DFF_PN0_/D}] 8.000000
