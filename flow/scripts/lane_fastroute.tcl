# the SRAMs block M1 to M4, so every net that crosses them horizontally runs on
# M6, whose tracks over the SRAMs carry nothing else but the straps. M6 keeps
# the least in reserve for the detailed router, the lower layers that reach the
# pins a little more.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
