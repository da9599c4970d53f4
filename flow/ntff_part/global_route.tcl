# Router capacity by layer
# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve. Metal5
# keeps a small one, because the feedthrough pins and the grid's via stacks already
# crowd it at the inner edge.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
