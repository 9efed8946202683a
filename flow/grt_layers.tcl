# Global routing layers and capacity

# Clock nets take Metal4 and Metal5, whose resistance is a quarter of Metal2's
# and Metal3's, because core_clk's insertion delay grew by 0.28 ns from the tree's
# estimate to global route on the lower layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Metal2 and Metal3 carry the cell pin access and the SRAM pins, so they are derated
# most. The router reads these here, ahead of its first pass.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
