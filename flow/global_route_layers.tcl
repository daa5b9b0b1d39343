# LAYER ADJUSTMENTS
# Crowding Metal2 slows detailed routing most, since every pin is reached through it. The global router leaves more of
# Metal2 and Metal3 free and uses Metal4 and Metal5 nearly in full.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
