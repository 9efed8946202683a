# Global routing layers and capacity

# Clock nets take Metal4 and Metal5, which cross the SRAM rows where Metal1 to
# Metal3 are blocked. The extraction gives every routing layer the same
# resistance per um (runs/correlation-1.rst), so these layers do not lower the
# clock's wire resistance.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# Metal2 and Metal3 carry the cell pin access and the SRAM pins, so they are derated
# most. The router reads these here, ahead of its first pass.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
