# hacc_top at the 1.2 GHz speed grade: spine, shift table, AHB-Lite registers and the readout macro's interface
kind = "block"
kit = "asap7"

# planned 15,000 cells of its own; the ceiling is twice that, and size_ratio makes it the bar
cells = 30000

[limits]
size_ratio = 1.0
# the 2.5% core-rail budget is shared: 2.0% at the top, 0.5% inside a slice;
# 2.0% also bounds the readout macro's pins on VDD and on its quiet supply
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# readout macro: 40 mW digital at 1.125 GHz, scaled with the clock; the whole figure is
# drawn from each of its supply nets
[power]
macro_mw.zone_readout = 42.7

[timing]
max_delay_ns = 0.8333

# core clock, 1.2 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# AHB-Lite fabric clock, asynchronous to the core
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.025]

# scan shift at 200 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# depth records to the point-cloud engine; the engine's delays do not scale with the grade
[[timing.port]]
name = ["depth_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# block shifts from the motion estimator
[[timing.port]]
name = ["shift_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# AHB-Lite on hclk
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports and every other port while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# one burst merges the zone in 512 cycles
[[goal]]
figure = "bench_merge_cycles"
max = 512

# macro data pins to the depth record at the south ports
[[goal]]
figure = "bench_latency_cycles"
max = 14

# the outline of the 1.125 GHz grade, kept: 300.544 x 988.2 um
[[goal]]
figure = "die_area_um2"
max = 300000
