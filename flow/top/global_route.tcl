# Global route settings

set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)

# The platform holds a quarter of every layer back from the global router. At a quarter
# six to twelve edges beside the slices' pin columns stayed one track over, all with free
# tracks, and the detailed router closed them without a violation. A fifth is held back
# here.
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_LAYERS) 0.2
