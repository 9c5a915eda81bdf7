# hacc_slice: the hardened merge partition
include = "signoff/hacc_slice.limits.toml"
design = "designs/hacc_slice.json"

# Release 1.2: the ECO layout, checked against release 1.2's RTL resynthesized
[files]
synth = "build/hacc_slice/synth_release/hacc_slice.v"
def = "build/hacc_slice/eco/hacc_slice.def"
gds = "build/hacc_slice/eco/hacc_slice.gds"

# The ECO starts from release 1.1's final layout, fill and taps in. Its patch adds cells
# (a placement ECO), because no tree of spare cells met the count's timing, so placement
# is kept in place of base_layers. The new cells stand on sites that filler cells held.
[frozen]
start = "build/hacc_slice/def/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "V4", "V5"]

[[mode]]
name = "func"
sdc = ["constraints/hacc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hacc_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Inputs come from the spine register T2 and outputs go to the record spine register,
# so each side gets half of the period.
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The slice is tested where it stands, so the top's bench and its readout macro model
# come along; the macro is not part of the slice's layout.
[[macro]]
name = "zone_readout"
lef = "views/zone_readout/zone_readout.lef"
lib = { slow = "views/zone_readout/zone_readout_ss.lib", typical = "views/zone_readout/zone_readout_tt.lib", fast = "views/zone_readout/zone_readout_ff.lib" }
model = ["tb/zone_readout.sv"]
