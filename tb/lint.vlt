`verilator_config
// Kit models are not ours to lint
lint_off -file "*/sg13g2_sram/*"
lint_off -rule DECLFILENAME -file "*lint_cells.v"
