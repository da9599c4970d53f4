# Global-route layers
# The placer reads the layer adjustments too and inflates cells by them, so only a light
# one is set here and the router's own ones follow in global_route.tcl.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
