include = ["signoff/oriole_qm.limits.toml", "signoff/oriole_qm_design.toml"]
design = "eco/design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/oriole_qm/counters/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/oriole_qm/counters/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/oriole_qm/counters/6_final.gds"

# Release 1.1 is an ECO on the routed 1.0 design
# Each spare group's flip-flop adds a clock pin, tied low, that 1.0's clock
# tree does not have.
[frozen]
start = "build/flow/results/ihp-sg13g2/oriole_qm/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*_flop"]
reason = "the counters change and the spare groups go into free sites of the signed-off 1.0 layout; the spare flip-flops' clock pins are tied low and clock nothing"

# Cells that the ECO adds, as derived in its run record: 146 of changed
# logic, one fanout buffer, 75 spare groups of 8 cells, and the 5 antenna
# diodes that the trial ECO needed
[[goal]]
figure = "cells_added"
max = 752

# Counters that the saturation run drives to 0xFFFF and sees hold there
[[goal]]
figure = "bench_saturated_counters"
min = 3
