# Top level routing layers

# Clocks stay on M4 and M5, which the partitions' views block, so that the
# nets to the partitions' clock pins go by the strips and channels and never
# over a partition. Signals may use M6 and M7, which only the pass-through
# corridor opens over the partitions.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)

