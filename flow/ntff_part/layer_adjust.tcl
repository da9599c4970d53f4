# Router capacity by layer
# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve, and Metal3 some.
# Metal4 and Metal5 keep none: they carry a quarter of their tracks overall, and Metal4 is the
# only vertical escape from the north arm past lane 1's real SRAM, where run r25's first global
# route ended 19 gcells over (12 of them on Metal4) with a reserve of 0.1 on Metal4 and 0.05 on Metal5.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
