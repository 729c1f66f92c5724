# Sweep of the changed-cones miter

# Read the cell functions, both cut netlists and their miter
# Cut netlists hold only combinational cells, so cells without a function
# (latches, flops and clock gates) are never instantiated from here.
read_liberty -ignore_miss_func cells.lib
read_verilog old.v new.v miter.v
hierarchy -check -top miter
flatten -noscopeinfo

# Refuse undriven or doubly driven nets
check -assert

# Sweep both sides together
# A difference output that the SAT sweep merges into constant 0 is proven.
simplemap
opt_clean -purge
abc -g AND -script +strash;&get,-n;&fraig,-x;&put;strash;map
opt_clean -purge

# Write the swept miter for the point proofs
write_json swept.json
write_rtlil swept.il
