# Detailed route settings

# M8 and M9 carry power alone, so the router keeps to the layers of the global route.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
