include = "signoff/oriole_qm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/oriole_qm/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/oriole_qm/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/oriole_qm/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/oriole_qm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/oriole_qm_shift.sdc"]

# Tester budget in scan shift, which the specification leaves to the project:
# 2 to 10 ns in, 10 ns out, on the 40 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]
