# hacc_slice: the hardened merge partition, eight copies at the top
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

[power]
macro_mw.fakeram_256x128 = 3.0

[timing]
max_delay_ns = 0.889

# core clock, 1.125 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

# scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# outline at 52% utilization: 105.354 x 216.0 um from the synthesized netlist, its scan
# flops and six SRAMs, with 1% for the row and site grid
[[goal]]
figure = "die_area_um2"
max = 23000
