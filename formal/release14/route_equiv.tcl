# The conf_min route's modules of release 1.3 (old/) against the source tree (new/)

proc read_tree {tree top files} {
  yosys read_verilog -sv -lib stubs.sv
  yosys read_slang {*}[lmap file $files {string cat $tree/rtl/$file}] --top $top
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys clk2fflogic
  yosys opt_clean
}

# Release 1.3 gets the new inputs unconnected, and release 1.4's new outputs become internal nets.
proc compare {top files new_inputs new_outputs} {
  yosys design -reset

  read_tree old $top $files
  dict for {name width} $new_inputs {
    yosys add -input $name $width
  }
  yosys rename $top gold
  yosys design -stash gold

  read_tree new $top $files
  foreach name $new_outputs {
    yosys delete -output w:$name
  }
  yosys rename $top gate
  yosys design -stash gate

  yosys design -copy-from gold -as gold gold
  yosys design -copy-from gate -as gate gate
  yosys read_verilog -sv -lib stubs.sv
  yosys equiv_make gold gate equiv
  yosys hierarchy -top equiv
  yosys equiv_simple -seq 2
  yosys equiv_struct
  yosys equiv_simple -seq 2
  yosys log "$top:"
  yosys equiv_status -assert
}

compare hacc_capture {top/hacc_capture.sv common/hacc_icg.sv} {burst_conf_min 10} {t1_conf_min}
compare hacc_spine_stage {top/hacc_spine_stage.sv common/hacc_icg.sv} {t1_conf_min 10} {t2_conf_min}
compare hacc_sequencer {top/hacc_sequencer.sv} {config_conf_min 10} {burst_conf_min}
compare hacc_control_pipe {top/hacc_control_pipe.sv common/hacc_icg.sv} {config_conf_min 10} {config_conf_min_mid}
