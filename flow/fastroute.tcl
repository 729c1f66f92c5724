# Global routing layers

# Keep signals on Metal2 to Metal5, and clocks on Metal4 and Metal5
# Left to choose, global routing put one trunk arm on Metal3 and the other on
# Metal5, which made 0.27 ns of skew between them.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Keep Metal2 and Metal3 lightly loaded, because a crowded Metal2 slows
# detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
