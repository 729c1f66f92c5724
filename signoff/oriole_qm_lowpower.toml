include = ["signoff/oriole_qm_lowpower.limits.toml", "signoff/oriole_qm_design.toml"]
design = "eco/design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/oriole_qm/counters/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/oriole_qm/lowpower/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/oriole_qm/lowpower/6_final.gds"

# Release 1.2 resizes and removes clock buffers on the routed 1.1 design
[frozen]
start = "build/flow/results/ihp-sg13g2/oriole_qm/counters/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "1.2 is a drop-in replacement for 1.1, with the same outline, pins and pin order"
