# Global routing layers of the top

# Leave the crossbar buses most of M6 and M7, on which they cross the
# partitions. The lower layers keep most of the platform's reserve for
# pin access.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
