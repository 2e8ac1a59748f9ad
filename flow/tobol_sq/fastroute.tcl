# Global routing layers of tobol_sq
# Every horizontal wire of the top runs in the strips and the channel between the bank rows, since the banks
# obstruct M2 to M6 and M7 is vertical. The platform derates every layer by 25%. M2 and M3 keep that for the
# cells' pins and rails; M4 to M7, where the top has no pins but the banks' and the ports', keep 15%.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
