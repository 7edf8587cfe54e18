# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep only a little of each layer back. Most of the top's wiring runs in the channels between the
# partitions, where no cell pin needs the room. The horizontal layers keep all their tracks,
# since the read data of the facing macros leaves their channels along them.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
