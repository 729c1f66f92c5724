# ORIOLE-QM limits from the specification: clocks, port budgets, grid, layers and goals
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # ceiling: twice the planned 30,000 placed cells

[limits]
ir_drop_pct = 2                    # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 is the chip's

[timing]
max_delay_ns = 8.0                 # longest bound on a crossing or an asynchronous input

# Functional clocks, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "line_clk"
modes = ["func"]
period_ns = 12.860
uncertainty_ns = [0.05, 0.386]

[[timing.clock]]
name = "lan_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ingress, north edge, on line_clk
[[timing.port]]
name = "line_rx_*"
modes = ["func"]
input_ns = [0.0, 5.8]

# Scheduler port, south edge, on core_clk
[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 3.9]

# Egress, south edge, on lan_clk
[[timing.port]]
name = "lan_tx_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# APB, west edge, on apb_clk
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Every port, both modes
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput of writer and reader, from the throughput run
[[goal]]
figure = "bench_enqueue_words_per_kcycle"
min = 990

[[goal]]
figure = "bench_dequeue_words_per_kcycle"
min = 990

# First word in the egress FIFO at most 7 core cycles after the request
[[goal]]
figure = "bench_dequeue_latency_max_cycles"
max = 7

# Stop and restart run
[[goal]]
figure = "bench_line_clock_restarts"
min = 20

[[goal]]
figure = "bench_lan_clock_restarts"
min = 20

[[goal]]
figure = "bench_core_clock_restarts"
min = 20

[[goal]]
figure = "bench_stop_restart_cycles"
max = 50000

# Outline frozen at RTL freeze: 53% utilization of the routed design at about
# 5:1, a 4,524.48 x 907.20 um core inside a 4,544.64 x 929.88 um die
[[goal]]
figure = "die_area_um2"
max = 4226000
