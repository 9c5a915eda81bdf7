tb/hacc_tb_pkg.sv
tb/fakeram_256x128.sv
tb/zone_readout.sv
tb/ICGx1_ASAP7_75t_L.sv
tb/hacc_top_tb.sv
-y rtl/common
-y rtl/slice
-y rtl/top
+libext+.sv
