# The top uses about 5 % of its tracks, but 1,500 nets leave the 12 um west strip at the mouths
# of the channels beside u_part3, where the platform's 25 % reserve on every layer overflowed.
# The reserve is therefore left out, and the detailed router's own count of violations judges.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
set_routing_layers -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
