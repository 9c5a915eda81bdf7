# hacc_slice, scan shift and capture at 200 MHz (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# shift clock
set period 5000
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

# Every port is timed against the mean clock arrival at the registers. The functional ports
# keep half the shift period and the minimum budgets of functional mode. The scan ports get
# more, because the top's scan enable tree and chain wires take most of the period; the
# specification's timing budgets derive each figure.
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $period}]

# beats from the spine register T2, and the core reset
# in_fresh keeps the functional mode's minimum below zero, because hold does not follow the period.
set beat_fresh [get_ports {in_fresh[*]}]
set_input_delay {*}$outside -max $budget $beat_fresh
set_input_delay {*}$outside -min -10 $beat_fresh
set beat_others [get_ports {in_valid in_group[*] in_shift[*] in_clear in_decay[*] in_dither[*] in_occ_mass[*] in_window[*] in_conf_min[*] rst_n}]
set_input_delay {*}$outside -max $budget $beat_others
set_input_delay {*}$outside -min 0 $beat_others

# records to the record spine register
set record_control [get_ports {rec_valid rec_first collision}]
set_output_delay {*}$outside -max $budget $record_control
set_output_delay {*}$outside -min 0 $record_control
set record_data [get_ports {rec_data[*]}]
set_output_delay {*}$outside -max $budget $record_data
set_output_delay {*}$outside -min 0 $record_data

# scan
set scan_enable [get_ports scan_en]
set_input_delay {*}$outside -max 3900 $scan_enable
set_input_delay {*}$outside -min 0 $scan_enable
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max 3900 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 3815 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
