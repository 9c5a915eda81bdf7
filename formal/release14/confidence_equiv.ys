# hacc_slice of release 1.3 (old/) against the source tree (new/) where both confidence tests pass

read_verilog -sv -lib stubs.sv
read_slang old/rtl/common/hacc_icg.sv old/rtl/common/hacc_sram.sv old/rtl/slice/hacc_slice*.sv --top hacc_slice
hierarchy -top hacc_slice
proc
flatten
opt_clean
clk2fflogic
opt_clean
expose -evert t:fakeram_256x128
add -input in_conf_min 10
add -assume peak_present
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
add -assume echo_seen
rename hacc_slice gate
design -stash gate

# Match and prove under both tests
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
read_verilog -sv -lib stubs.sv

equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2 -set-assumes
equiv_struct
equiv_simple -seq 2 -set-assumes
equiv_status -assert
