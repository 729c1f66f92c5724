# ORIOLE-QM clock tree settings

# Scan chains and clock tree
# The scan chains are stitched first. The core_clk trunk (hooks/clock_trunk.tcl)
# then carries the clock from the port to a tap at each bank and in the
# centre, and the tree builder makes the local trees below the taps, which
# the trunk hook lists in CTS_ARGS. The kit's fanout limit of 8 binds the
# tree too, so leaves take at most 8 sinks. Buffers on the long nets of the
# local trees and of the other clocks stand 600 um apart, because at 100 um
# the core_clk tree was 19 buffers deep and 3.6 ns late. CTS_ARGS replaces
# the flags that CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE would give, so all are
# listed.
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
    -distance_between_buffers 600 -macro_clustering_size 4 -macro_clustering_max_diameter 300
export SKIP_CTS_REPAIR_TIMING = 1

# Balance the branches, then repair
# hooks/clock_macros.tcl pads the early branches after a trial global route
# and puts the macros' clock pins 0.1 to 0.3 ns ahead of their banks'
# registers.
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl
