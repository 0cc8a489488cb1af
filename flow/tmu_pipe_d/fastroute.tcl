# C's adjustments less 0.05 on Metal2 and Metal3. The TopMetal1 straps'
# via stacks close a column of Metal2 every 26.24 um, and with C's values the
# tag and address logic that crosses them in the middle band overflowed
# Metal2 there by one track.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
