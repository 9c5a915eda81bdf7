# hacc_top at the 1.2 GHz speed grade: the same layout as hacc_top
include = ["signoff/hacc_top_1200.limits.toml", "signoff/hacc_top_bumps.toml"]
design = "designs/hacc_top_1200.json"

# The routed top is 300 x 988 um with 380,000 instances; its DRC windows alone take over an hour.
patience = 3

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

# the slice, hardened once and placed eight times
[[macro]]
name = "hacc_slice"
lef = "build/hacc_slice/views/hacc_slice.lef"
gds = "build/hacc_slice/hacc_slice.gds"
lib = { slow = "build/hacc_slice/views/hacc_slice_ss.lib", typical = "build/hacc_slice/views/hacc_slice_tt.lib", fast = "build/hacc_slice/views/hacc_slice_ff.lib" }
# the levels check and each copy's power come from the slice's run at this grade
report = "build/signoff/hacc_slice_1200/report.json"

# One layout serves both speed grades; it is closed at the 1.2 GHz grade's period.
[files]
synth = "build/hacc_top/synth/hacc_top.v"
def = "build/hacc_top/def/final.def"
gds = "build/hacc_top/hacc_top.gds"

# The bump map is generated from the top's grid by flow/top/bump_map.py; the committed
# copy feeds the IR check and must equal the one just built.
[[rebuilt]]
committed = "signoff/hacc_top_bumps.toml"
built = "build/hacc_top/bumps/sources.toml"

[[mode]]
name = "func"
sdc = ["constraints/hacc_top_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hacc_top_shift_1200.sdc"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched after the first global placement, and the slices' chains exist only in their layouts"

# AHB bits with no register behind them
[[allow]]
what = "constant_output"
names = ["hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[24]",
  "hrdata[25]", "hrdata[26]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "read data bits that are reserved, and so 0, in every register; the ID register's value sets the other upper bits"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]",
  "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]",
  "hwdata[31]"]
reason = "no writable register field lies above bit 15, and writes to reserved bits are ignored"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] decides whether a transfer is taken"

[[allow]]
what = "unread_input"
names = ["shift_data[31]", "shift_data[38]", "shift_data[39]", "shift_data[46]", "shift_data[47]", "shift_data[54]",
  "shift_data[55]", "shift_data[62]", "shift_data[63]"]
reason = "spare bits 7 to 15 of a shift table beat, which the beat format leaves unused"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_south_regs.data_*"]
reason = "AHB-Lite releases hresetn synchronously to hclk, and the slave's address phase registers take the pin as a synchronous clear so that a transfer in the first cycles after the release is held, not lost; an assertion at any time only clears them, while the registers behind them stay reset through the two-flop hacc_sync; ahb_reset in the bench tests both edges"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "asynchronous pins, each reaching only a two-flop hacc_sync in its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_south_bridge.config_req", "u_south_bridge.config_ack", "u_south_bridge.status_req", "u_south_bridge.status_ack", "u_south_bridge.core_alive"]
reason = "request and acknowledge of the bridge's two handshakes and the core-alive flag, each through a two-flop hacc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_south_bridge.config_hold*", "u_south_bridge.status_hold_*"]
reason = "held in the sending domain from request to acknowledge and taken only under the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data: scan_en is held at 0 in functional mode, so no flop takes it; shift mode times the chains"
