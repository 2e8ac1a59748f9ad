# Global routing layers of sq_bank
# The platform's 25% adjustment left three overflows at the north-east pins after timing repair, and the
# incremental router stopped on them (GRT-0232), so 18% as the router suggested (GRT-0704)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.18
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
