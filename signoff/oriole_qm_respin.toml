include = ["signoff/oriole_qm_lowpower.limits.toml", "signoff/oriole_qm_design.toml"]
design = "respin/design.json"

# Release 1.5 is a new layout of the mended RTL, with 1.2's limits
[files]
synth = "build/flow/results/ihp-sg13g2/oriole_qm/respin/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/oriole_qm/respin_antenna/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/oriole_qm/respin_antenna/6_final.gds"
