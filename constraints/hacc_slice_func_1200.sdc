# hacc_slice, functional mode at the 1.2 GHz grade (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# core clock
set period 833.3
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

# Every port is timed against the mean clock arrival at the registers. The budgets split
# each port path between the top's spine and the slice, by port group, because the spine
# wires to the far copies need more than half a period while the slice's own side is short.
# The specification's timing budgets derive each figure.
set outside [at_mean_arrival clk]

# beat control from the spine register T2
set beat_control [get_ports {in_valid in_group[*]}]
set_input_delay {*}$outside -max 491 $beat_control
set_input_delay {*}$outside -min 0 $beat_control

# fresh counts from T2
# The spine reaches some copies' in_fresh pins slightly before their mean clock arrival at FF,
# so the minimum budget is below zero and the slice keeps that much more hold on these inputs.
set beat_fresh [get_ports {in_fresh[*]}]
set_input_delay {*}$outside -max 520 $beat_fresh
set_input_delay {*}$outside -min -10 $beat_fresh

# beat tag and burst configuration from T2, and the core reset
set beat_settings [get_ports {in_shift[*] in_clear in_decay[*] in_dither[*] in_occ_mass[*] in_window[*] in_conf_min[*] rst_n}]
set_input_delay {*}$outside -max 542 $beat_settings
set_input_delay {*}$outside -min 0 $beat_settings

# record handshake and collision to the record spine register
set record_control [get_ports {rec_valid rec_first collision}]
set_output_delay {*}$outside -max 535 $record_control
set_output_delay {*}$outside -min 0 $record_control

# record fields
# The peak count (bits 15 to 6) comes from the write-back stage's register beside the banks,
# so it gets a shorter external budget than the fields that leave from registers at the pins.
set record_fields {}
set record_peak_count {}
for {set bit 0} {$bit < 32} {incr bit} {
    if {$bit >= 6 && $bit <= 15} {
        lappend record_peak_count "rec_data\[$bit\]"
    } else {
        lappend record_fields "rec_data\[$bit\]"
    }
}
set record_fields [get_ports $record_fields]
set_output_delay {*}$outside -max 492 $record_fields
set_output_delay {*}$outside -min 0 $record_fields
set record_peak_count [get_ports $record_peak_count]
set_output_delay {*}$outside -max 417 $record_peak_count
set_output_delay {*}$outside -min 0 $record_peak_count

# scan
set scan_enable [get_ports scan_en]
set_input_delay {*}$outside -max 416.7 $scan_enable
set_input_delay {*}$outside -min 0 $scan_enable
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max 416.7 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 416.7 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
