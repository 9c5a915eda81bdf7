# hacc_top, scan shift mode of the 1.2 GHz grade at 200 MHz (times in ps, loads in fF)

# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode only holds the readout macro's burst request low, so the macro sees no request
# during test. scan_en is left free and timed as an input below, so that its tree to every scan
# flop, clock gate and slice meets the shift clock. The resets still pass through their
# synchronizers, which are scan flops like the rest.
set_case_analysis 1 [get_ports test_mode]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# clk: scan chains of the slices and the top's core chains, and the core's functional ports
set core [at_mean_arrival clk]
set core_chain_ins {}
set core_chain_outs {}
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_chain_ins "scan_in\[$chain\]"
    lappend core_chain_outs "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat rst_n depth_ready {shift_data[*]} shift_valid $core_chain_ins]]
set core_outputs [get_ports [concat {depth_data[*]} depth_valid depth_first shift_ready $core_chain_outs]]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# hclk: the bus chain and the AHB-Lite ports
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn hsel htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hready scan_in[38]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[38]}]
set_input_delay {*}$bus -max 2000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 2000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# scan_en: one pin enables the scan flops of both clocks, so it gets the shift budget against
# each clock and is timed at each register against that register's own clock.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core -max 2000 $scan_enable
set_input_delay {*}$core -min 0 $scan_enable
set_input_delay {*}$bus -max 2000 -add_delay $scan_enable
set_input_delay {*}$bus -min 0 -add_delay $scan_enable

# The chains never cross between clk and hclk, so the functional crossings that remain keep
# the same bound as in functional mode, with latencies left out and no hold check. The bound
# starts at the registers: the only port that reaches both clocks' registers is scan_en, and
# its launch against one clock is timed at the other clock's registers as a path of the shift
# period, which both clocks have here.
set_max_delay 833.3 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks hclk]
set_max_delay 833.3 -ignore_clock_latency -from [all_registers -clock hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
