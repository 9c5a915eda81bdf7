# hacc_shift_shadow of release 1.2 (old/) against the working tree (new/), registers matched by name,
# each matched point proved within one clock cycle.
# Run from a folder in which old/ and new/ are the two source trees (see south.sh).

read_verilog -sv -lib stubs.sv
read_slang old/rtl/common/hacc_icg.sv old/rtl/top/hacc_shift_shadow.sv --top hacc_shift_shadow
hierarchy -top hacc_shift_shadow
proc
flatten
opt_clean
rename hacc_shift_shadow gold
design -stash gold

read_verilog -sv -lib stubs.sv
read_slang new/rtl/common/hacc_icg.sv new/rtl/top/hacc_shift_shadow.sv --top hacc_shift_shadow
hierarchy -top hacc_shift_shadow
proc
flatten
opt_clean
rename hacc_shift_shadow gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
read_verilog -sv -lib stubs.sv

equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple
equiv_struct
equiv_simple
equiv_status -assert
