# hacc_slice of release 1.2 (old/) against the working tree (new/), registers matched by name.
# Run from a folder in which old/ and new/ are the two source trees (see run.sh).

read_verilog -sv -lib stubs.sv
read_slang old/rtl/common/hacc_icg.sv old/rtl/common/hacc_sram.sv old/rtl/slice/hacc_slice*.sv --top hacc_slice
hierarchy -top hacc_slice
proc
flatten
opt_clean
rename hacc_slice gold
design -stash gold

read_verilog -sv -lib stubs.sv
read_slang new/rtl/common/hacc_icg.sv new/rtl/common/hacc_sram.sv new/rtl/slice/hacc_slice*.sv --top hacc_slice
hierarchy -top hacc_slice
proc
flatten
opt_clean
rename hacc_slice gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
read_verilog -sv -lib stubs.sv

equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_struct
equiv_simple -seq 2
equiv_status -assert
