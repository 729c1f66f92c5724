# ORIOLE-QM synthesis

yosys -import
set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read cells and the SRAM macro as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

# Read the RTL
set parameters {}
if {[info exists ::env(NUM_QUEUES)]} {
    lappend parameters -G NUM_QUEUES=$::env(NUM_QUEUES)
}
# Keep every array in flops, because the only RAM is the macro and some
# rows are written on their own gated clocks, which memory_map refuses.
read_slang -D SYNTHESIS --top $top --no-implicit-memories --ignore-assertions {*}$parameters {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $top

# Drop the assertions, which the testbench checks
chformal -remove
delete {t:$print}

# Keep every bank's own SRAM registers
# The banks register the same address and write data, and flat synthesis
# would merge them into one register that drives all eight macros across
# the die. Keep the registers at each macro's pins apart instead.
yosys proc
opt_clean
select -set sram_registers t:RM_IHPSG13_2P_512x32_c2_bm_bist %ci2 t:RM_IHPSG13_2P_512x32_c2_bm_bist %co2 %u {t:$dff} {t:$aldff} {t:$adff} %u %i
setattr -set keep 1 @sram_registers
select -clear

# Elaborate and flatten
# Map carry chains to Kogge-Stone adders, because the default ripple carry
# costs a 0.2 ns a21o stage per bit on the queue counters.
set adders [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $top -flatten -run coarse:fine {*}$adders
synth -top $top -run fine:check {*}$adders
opt -purge

# Name every flop after the register it holds
splitnets
yosys rename -wire t:*DFF*

# Map flops
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}
set cell_lib [lindex $::env(LIB_FILES) 0]
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

# Map logic
# The target is lan_clk, the shortest period, because one ABC run serves every domain.
set constraints $::env(OBJECTS_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_2"
puts $file "set_load 0.020"
close $file
set script $::env(SCRIPTS_DIR)/abc_speed.script
if {$::env(ABC_AREA)} {
    set script $::env(SCRIPTS_DIR)/abc_area.script
}
abc -script $script -liberty $cell_lib {*}$dont_use -constr $constraints -D 8000

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat -liberty $cell_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $results/1_2_yosys.v
