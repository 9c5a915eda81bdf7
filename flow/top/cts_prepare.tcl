# Clock layers and wire estimate, before the tree is built

# The tree runs on M5 to M7, whose resistance is well under the platform's average clock
# wire. From the port at the south edge to the readout macro the trunk crosses 950 um,
# and on M4 and up the registers' latency was 100 ps longer. The estimate takes M5, the
# slowest of the three.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
set_wire_rc -clock -layer M5

source $::env(TOP_CTS_OPTIONS)
