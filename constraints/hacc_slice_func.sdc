# hacc_slice, functional mode (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# core clock
set period 888.9
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM Liberty has a typical corner only, so the SRAMs get 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port is timed against the mean clock arrival at the registers. The spine
# registers on the far side take the other half of each period.
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $period}]

# beats from the spine register T2, and the core reset
set beat_inputs [get_ports {in_* rst_n}]
set_input_delay {*}$outside -max $budget $beat_inputs
set_input_delay {*}$outside -min 0 $beat_inputs

# records to the record spine register
set record_outputs [get_ports {rec_* collision}]
set_output_delay {*}$outside -max $budget $record_outputs
set_output_delay {*}$outside -min 0 $record_outputs

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
