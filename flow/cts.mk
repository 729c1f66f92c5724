# ORIOLE-QM clock tree settings

# Scan chains and clock tree
# The kit's fanout limit of 8 binds the tree too, so leaves take at most 8
# sinks. Buffers on the long nets from the root stand 600 um apart, because
# at 100 um the core_clk tree was 19 buffers deep and 3.6 ns late. Clock
# gates and macros are clustered by 4 within 300 um, which took the core_clk
# skew from 0.49 to 0.39 ns before routing. CTS_ARGS replaces the flags that
# CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE would give, so all are listed.
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/scan_stitch.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -distance_between_buffers 600 -macro_clustering_size 4 -macro_clustering_max_diameter 300
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/hooks/cts_repair.tcl
