include = ["signoff/oriole_qm_lowpower.limits.toml", "signoff/oriole_qm_design.toml"]
design = "metalfix/design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/oriole_qm/metalfix/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/oriole_qm/metalfix/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/oriole_qm/metalfix/6_final.gds"

# Release 1.3 rewires spare cells of the routed 1.2 design in metal and vias
# The layers named here are those that stay as they are. The ECO remakes
# Metal1, Via1, Metal2, Via2 and Metal3, the list of metalfix_routes.rpt.
[frozen]
start = "build/flow/results/ihp-sg13g2/oriole_qm/lowpower/6_final.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "1.3 is a metal-only change of 1.2: every cell, fill cell and place, the clock tree, the outline, pins and pin order stay, and only the wires and vias of the changed nets move"

# Faults in 1.3's new logic, each of which the bench must catch
[[fault]]
patch = "tests/cases/metalfix_fault_queue_bound.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/metalfix_fault_occupancy_range.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/metalfix_fault_error_dropped.patch"
fails = "bench"
