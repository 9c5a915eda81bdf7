# hacc_top, functional mode at the 1.2 GHz grade (times in ps, loads in fF)

# clocks
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is off in functional operation, with shift enable and test mode held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# clk: depth records
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 400 [get_ports depth_ready]
set_input_delay {*}$core -min 0 [get_ports depth_ready]
set_output_delay {*}$core -max 400 [get_ports {depth_data[*] depth_valid depth_first}]
set_output_delay {*}$core -min 0 [get_ports {depth_data[*] depth_valid depth_first}]

# clk: block shifts
set_input_delay {*}$core -max 360 [get_ports {shift_data[*] shift_valid}]
set_input_delay {*}$core -min 0 [get_ports {shift_data[*] shift_valid}]
set_output_delay {*}$core -max 360 [get_ports shift_ready]
set_output_delay {*}$core -min 0 [get_ports shift_ready]

# clk: scan chains, given their shift budget
set core_chain_ins {}
set core_chain_outs {}
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_chain_ins "scan_in\[$chain\]"
    lappend core_chain_outs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 2000 [get_ports $core_chain_ins]
set_input_delay {*}$core -min 0 [get_ports $core_chain_ins]
set_output_delay {*}$core -max 2000 [get_ports $core_chain_outs]
set_output_delay {*}$core -min 0 [get_ports $core_chain_outs]

# hclk: AHB-Lite
set bus [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hready}]
set_input_delay {*}$bus -max 1000 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$bus -max 1000 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs
set_input_delay {*}$bus -max 2000 [get_ports {scan_in[38]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[38]}]
set_output_delay {*}$bus -max 2000 [get_ports {scan_out[38]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[38]}]

# Scan ports carry no functional data while scan_en is held low, and their shift budget is
# longer than a core period. So only hold is checked on them here; shift mode times their setup.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# clk and hclk are asynchronous. Every crossing goes through the bridge's request and
# acknowledge synchronizers or is data held steady while they settle, so each direction is
# bounded to one core period with the latencies left out, and hold is not checked.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# rst_n and hresetn are asynchronous pins. rst_n reaches only its two-flop synchronizer, and
# hresetn its synchronizer and the AHB slave's address phase registers, which take its
# synchronous release as a clear. Each wire is bounded to one core period and has no hold
# check. With the bus's 1.0 ns input budget that bound still fits the 2.0 ns hclk period.
set_max_delay 833.3 -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]
