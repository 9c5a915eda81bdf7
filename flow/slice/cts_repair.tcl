# SRAM clocks onto the built tree, then timing repair with the tree in place

global clock_cell
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_cell [lindex $::env(CTS_BUF_LIST) 0]

# nearest point of a placement row, in microns
proc nearest_row_point {x y} {
  set best {}
  set best_distance inf
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, double([$box xMin]) / $dbu), double([$box xMax]) / $dbu - 1.0)}]
    set row_y [expr {double([$box yMin]) / $dbu}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $row_x $row_y]
    }
  }
  return $best
}

proc add_clock_buffer {pins location name} {
  global clock_cell
  set buffer [insert_buffer -buffer_cell $clock_cell -load_pins $pins -location $location \
    -buffer_name $name -net_name ${name}_net]
  set inst [[ord::get_db_block] findInst [get_name $buffer]]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  set_dont_touch $buffer
  return $inst
}

# The SRAMs hang on the trunk below the root buffer, where the clock gates
# branch off: one buffer a bank, then one beside each SRAM's clock pin, whose
# 25 fF would otherwise slow a shared wire. They see the clock ahead of the
# flops, which keeps hold at their 828 inputs without hold buffers. Every path
# into or out of an SRAM has over 450 ps of setup slack at SS, so the early
# clock costs nothing there.
set port_net [[$block findBTerm clk] getNet]
set root_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
if {$root_buffer eq ""} {
  error "the clock port drives no tree"
}
set trunk [[$root_buffer findITerm Y] getNet]
lassign [$root_buffer getLocation] trunk_x trunk_y

foreach bank {0 1} {
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_bank${bank}_sram* [$inst getName]]} {
      lappend srams $inst
      [$inst findITerm clk] connect $trunk
    }
  }

  set pins [lmap inst $srams {get_pins [$inst getName]/clk}]
  set sum_x 0.0
  set sum_y 0.0
  set places {}
  foreach inst $srams {
    set box [[$inst findITerm clk] getBBox]
    set place [nearest_row_point [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    lappend places $place
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  set count [llength $srams]
  set bank_x [expr {($sum_x / $count + double($trunk_x) / $dbu) / 2}]
  set bank_y [expr {($sum_y / $count + double($trunk_y) / $dbu) / 2}]
  add_clock_buffer $pins [list $bank_x $bank_y] clkbuf_sram_bank$bank

  foreach inst $srams place $places {
    add_clock_buffer [get_pins [$inst getName]/clk] $place clkbuf_[lindex [split [$inst getName] .] 0]
  }
  puts "SRAM clock: bank $bank, $count SRAMs from [$trunk getName]"
}

# The scan outputs and the record control outputs leave from flops beside the pins, and each scan
# input reaches its chain's first flop at once, so the slice's own side of their hold budget was a
# few ps, and -1.4 ps at scan_out in flat timing (R029). Two BUFx2 go between each such pin's
# buffer and the logic; setup on these ports has over 90 ps.
set port_delays {}
foreach port [get_ports {scan_out* rec_valid rec_first collision scan_in*}] {
  set port_name [get_name $port]
  set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "is_port == 0"]]
  if {[llength $port_buffer] != 1} {
    utl::error FLW 54 "no single buffer at port $port_name"
  }
  if {[get_property $port direction] eq "output"} {
    set loads [get_pins -of_objects $port_buffer -filter "direction == input"]
  } else {
    set inner [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
    set loads [get_pins -of_objects $inner -filter "direction == input"]
  }
  set box [[$block findInst [get_name $port_buffer]] getBBox]
  regsub -all {\W+} $port_name _ name
  for {set count 0} {$count < 2} {incr count} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name port_delay${count}_$name -net_name port_delay${count}_${name}_net]
    lappend port_delays $buffer
    set loads [get_pins -of_objects $buffer -filter "direction == input"]
  }
}
foreach buffer $port_delays {
  set_dont_touch $buffer
}
detailed_placement

# Port delays count from the mean clock arrival, which the SDC works out
# again now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SLICE_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
