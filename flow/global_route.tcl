# Crowding Metal2 slows detailed routing most, so it keeps half spare. The
# channel mouths need most of Metal3 and Metal5, since every route out of a
# channel crosses there (runs 005 and 006), so those keep less in reserve.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
