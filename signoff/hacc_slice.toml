# hacc_slice: the hardened merge partition
include = "signoff/hacc_slice.limits.toml"
design = "designs/hacc_slice.json"

# One layout serves both speed grades; it is closed at the 1.2 GHz grade's period.
[files]
synth = "build/hacc_slice/synth/hacc_slice.v"
def = "build/hacc_slice/def/final.def"
gds = "build/hacc_slice/hacc_slice.gds"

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
