# Signal layers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The placer's congestion estimate reads this adjustment; the router gets its own per layer before global routing.
set_global_routing_layer_adjustment Metal2-Metal5 0.15
