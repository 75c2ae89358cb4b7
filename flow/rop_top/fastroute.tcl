# GLOBAL ROUTING RESOURCES
# The platform keeps a quarter of every layer's tracks in reserve. Four slices' buses meet at the
# mouth of channel 12, and with that reserve 253 global cells there overflowed by one or two
# tracks, so the reserve is cut to a tenth.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
