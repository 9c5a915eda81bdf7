# hacc_top: spine, shift table, AHB-Lite registers and the readout macro's interface
include = "signoff/hacc_top.limits.toml"
design = "designs/hacc_top.json"

# readout macro, a black box with the bench's model
[[macro]]
name = "zone_readout"
lef = "views/zone_readout/zone_readout.lef"
lib = { slow = "views/zone_readout/zone_readout_ss.lib", typical = "views/zone_readout/zone_readout_tt.lib", fast = "views/zone_readout/zone_readout_ff.lib" }
model = ["tb/zone_readout.sv"]

# the kit's views, with our model in which a write replaces the word
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]
