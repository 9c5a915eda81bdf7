# hacc_bridge of release 1.3 (old/) against the source tree (new/)

read_slang old/rtl/common/hacc_sync.sv old/rtl/top/hacc_bridge.sv --top hacc_bridge
hierarchy -top hacc_bridge
proc
flatten
opt_clean
clk2fflogic
opt_clean
add -input conf_min 10
rename hacc_bridge gold
design -stash gold

read_slang new/rtl/common/hacc_sync.sv new/rtl/top/hacc_bridge.sv --top hacc_bridge
hierarchy -top hacc_bridge
proc
flatten
opt_clean
delete -output w:config_conf_min

# Release 1.4 appends conf_min to the configuration word as bits 9:0. The upper 34 bits get the
# release 1.3 names, and the full words are hidden so that the matched names stay on those bits.
cd hacc_bridge
rename snapshot snapshot_word
rename config_hold config_hold_word
add -wire snapshot 34
add -wire config_hold 34
connect -set snapshot snapshot_word[43:10]
connect -set config_hold config_hold_word[43:10]
cd ..
rename -hide w:snapshot_word w:config_hold_word
opt_clean
clk2fflogic
opt_clean
rename hacc_bridge gate
design -stash gate

# Match and prove
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_status -assert
