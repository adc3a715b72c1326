# A light, even reserve while cells are placed: heavier reserves here make the routability-driven placer
# inflate cells. The per-layer reserves for routing are set just before global routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock Metal3-$::env(MAX_ROUTING_LAYER)
