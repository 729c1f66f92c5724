include = ["signoff/oriole_qm.limits.toml", "signoff/oriole_qm_design.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/oriole_qm/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/oriole_qm/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/oriole_qm/eco/6_final.gds"
