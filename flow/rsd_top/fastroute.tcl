# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep only a little of each layer back. Most of the top's wiring runs in the channels between the
# partitions, where no cell pin needs the room. The horizontal layers keep all their tracks,
# since the read data of the facing macros leaves their channels along them. Metal2 keeps a
# quarter back, because at 0.3 one of its gcell edges stayed a track over after the last pass.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.0
