# hacc_slice of release 1.3 (old/) against the source tree (new/), without the confidence

read_verilog -sv -lib stubs.sv
read_slang old/rtl/common/hacc_icg.sv old/rtl/common/hacc_sram.sv old/rtl/slice/hacc_slice*.sv --top hacc_slice
hierarchy -top hacc_slice
proc
flatten
opt_clean
clk2fflogic
opt_clean

# SRAM pins as ports, confidence bits left out
expose -evert t:fakeram_256x128
splitnets -ports w:rec_data w:*sram2.u_macro.wd_in
delete -port w:rec_data[2] w:rec_data[3] w:rec_data[4] w:rec_data[5]
delete -port w:u_bank?_sram2.u_macro.wd_in[96] w:u_bank?_sram2.u_macro.wd_in[97]
delete -port w:u_bank?_sram2.u_macro.wd_in[98] w:u_bank?_sram2.u_macro.wd_in[99]
delete -port w:u_bank?_sram2.u_macro.wd_in[100] w:u_bank?_sram2.u_macro.wd_in[101]
delete -port w:u_bank?_sram2.u_macro.wd_in[102] w:u_bank?_sram2.u_macro.wd_in[103]
opt_clean

add -input in_conf_min 10
rename hacc_slice gold
design -stash gold

read_verilog -sv -lib stubs.sv
read_slang new/rtl/common/hacc_icg.sv new/rtl/common/hacc_sram.sv new/rtl/slice/hacc_slice*.sv --top hacc_slice
hierarchy -top hacc_slice
proc
flatten
opt_clean
clk2fflogic
opt_clean

expose -evert t:fakeram_256x128
splitnets -ports w:rec_data w:*sram2.u_macro.wd_in
delete -port w:rec_data[2] w:rec_data[3] w:rec_data[4] w:rec_data[5]
delete -port w:u_bank?_sram2.u_macro.wd_in[96] w:u_bank?_sram2.u_macro.wd_in[97]
delete -port w:u_bank?_sram2.u_macro.wd_in[98] w:u_bank?_sram2.u_macro.wd_in[99]
delete -port w:u_bank?_sram2.u_macro.wd_in[100] w:u_bank?_sram2.u_macro.wd_in[101]
delete -port w:u_bank?_sram2.u_macro.wd_in[102] w:u_bank?_sram2.u_macro.wd_in[103]
opt_clean

rename hacc_slice gate
design -stash gate

# Match and prove, the confidence path's nets unmatched
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
read_verilog -sv -lib stubs.sv

equiv_make -blacklist slice_blacklist.txt gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_struct
equiv_simple -seq 2
equiv_status -assert
