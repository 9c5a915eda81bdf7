# Slice clock pins and reset pin delays, then timing repair with the tree in place

# Port delays count from the mean clock arrival, which the SDC works out again now that
# the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder balances a slice's clock pin against the latest register in its view,
# about 205 ps behind the pin at SS, while the slice's registers arrive TOP_SLICE_INSERTION
# behind it on average. A pin that leads the top's registers by more than that gets a
# delay buffer beside it, which adds about 29 ps at SS.
global top_register_pins
set top_register_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [[ord::get_db_block] findInst [get_name [get_cells -of_objects $pin]]]
  if {![[$inst getMaster] isBlock]} {
    lappend top_register_pins $pin
  }
}

proc mean_register_arrival {} {
  global top_register_pins
  set sum 0.0
  set count 0
  foreach pin $top_register_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

if {![string is double -strict $::env(TOP_SLICE_INSERTION)]} {
  utl::error FLW 52 "TOP_SLICE_INSERTION is not a number: '$::env(TOP_SLICE_INSERTION)'"
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set centre [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2.0 / $units}]
set target [expr {[mean_register_arrival] - $::env(TOP_SLICE_INSERTION)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hacc_slice"} continue
  set pin [get_pins [$inst getName]/clk]
  set lead [expr {$target - [get_property $pin arrival_max_rise]}]
  utl::info FLW 50 [format "%s clock pin leads by %.1f ps" [$inst getName] $lead]
  if {$lead < 15.0} continue
  set box [[$inst findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set x [expr {$x < $centre ? $x + 2.0 : $x - 2.0}]
  set y [expr {[$box yMin] / $units}]
  regsub -all {\W+} [$inst getName] _ name
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
    -buffer_name clkdelay_$name -net_name clkdelay_${name}_net]
  [[[$block findInst [get_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  set_dont_touch $buffer
}

# hresetn reaches its synchronizer in the south strip through the pin's own buffer alone.
# It has no hold check in functional mode, where it is asynchronous, but in scan shift it
# is an input of hclk timed from the mean register arrival, and there hold missed by 11 ps
# at every corner. Three buffers ahead of the first stage give about 30 ps at FF. The
# slave's address phase registers, which take the pin as a clear, are left to the repairs.
set first_stage [get_pins u_south_bus_reset.first_stage*/D]
set box [[[$block findInst [get_name [get_cells -of_objects $first_stage]]] findITerm D] getBBox]
for {set count 0} {$count < 3} {incr count} {
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $first_stage \
    -location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]] \
    -buffer_name bus_reset_delay$count -net_name bus_reset_delay${count}_net]
  set_dont_touch $buffer
}

# The depth record registers in the south strip are clocked 60 to 80 ps before the mean arrival
# over every register of both levels, against which flat timing reads the ports' budgets, and
# there depth_data held only -5.2 ps at FF (R029). Two BUFx2 ahead of each depth port's output
# buffer add about 20 ps; the outputs keep over 100 ps of setup.
set depth_ports [get_ports {depth_data[*] depth_valid depth_first}]
set port_delays {}
foreach port $depth_ports {
  set port_name [get_name $port]
  set output_buffer [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
  if {[llength $output_buffer] != 1} {
    utl::error FLW 53 "no single driver of port $port_name"
  }
  set load [get_pins -of_objects $output_buffer -filter "direction == input"]
  set box [[$block findInst [get_name $output_buffer]] getBBox]
  regsub -all {\W+} $port_name _ name
  for {set count 0} {$count < 2} {incr count} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load \
      -location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]] \
      -buffer_name port_delay${count}_$name -net_name port_delay${count}_${name}_net]
    lappend port_delays $buffer
    set load [get_pins -of_objects $buffer -filter "direction == input"]
  }
}
foreach buffer $port_delays {
  set_dont_touch $buffer
}

# scan_en port buffer and hold
# The functional SDC holds scan_en at 0, so no repair sees its tree. Shift mode times it as an
# input of both clocks with a minimum delay of 0 from the mean register arrival, and there the
# address phase register beside the port, which the port drove directly, missed hold by 0.7 ps
# (R037). The port gets a buffer of its own, as sign-off wants at every port that switches, and
# from here on the repairs see the shift mode's hold terms for scan_en.
set scan_net [get_nets scan_en]
set scan_loads [get_pins -of_objects $scan_net -filter "direction == input"]
set scan_tree {}
foreach cell [get_cells -of_objects $scan_loads] {
  if {[[$block findInst [get_name $cell]] isDoNotTouch]} {
    lappend scan_tree $cell
  }
}
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
unset_dont_touch $scan_tree
set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $scan_loads \
  -location [list [expr {[$port_box xMin] / $units}] [expr {[$port_box yMax] / $units + 2.0}]] \
  -buffer_name scan_en_port -net_name scan_en_port_net]
set_dont_touch [concat $scan_tree $buffer]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival hclk] -min 0 -add_delay [get_ports scan_en]

detailed_placement
estimate_parasitics -placement
set target [expr {[mean_register_arrival] - $::env(TOP_SLICE_INSERTION)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hacc_slice"} {
    utl::info FLW 51 [format "%s clock pin leads by %.1f ps with its buffer" [$inst getName] \
      [expr {$target - [get_property [get_pins [$inst getName]/clk] arrival_max_rise]}]]
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -digits 1
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
