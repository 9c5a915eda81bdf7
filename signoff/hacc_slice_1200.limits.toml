# hacc_slice at the 1.2 GHz speed grade: the same partition, outline and eight copies
kind = "block"
kit = "asap7"

# planned 26,000 cells; the ceiling is twice that, and size_ratio makes it the bar
cells = 52000

[limits]
size_ratio = 1.0
# the 2.5% core-rail budget is shared: 0.5% inside the slice, 2.0% at the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 3 mW per SRAM at 1.125 GHz, scaled with the clock
[power]
macro_mw.fakeram_256x128 = 3.2

[timing]
max_delay_ns = 0.8333

# core clock, 1.2 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# one burst merges the zone in 512 cycles
[[goal]]
figure = "bench_merge_cycles"
max = 512

# macro data pins to the depth record
[[goal]]
figure = "bench_latency_cycles"
max = 14

# the outline of the 1.125 GHz grade, kept: 105.354 x 216.0 um
[[goal]]
figure = "die_area_um2"
max = 23000
