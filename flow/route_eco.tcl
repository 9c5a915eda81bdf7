# Slew, capacitance and hold after detailed routing

# The repairs before routing judge each wire from the global route. At the top one long
# scan-out net, routed in M7 jogs with many vias, came out at 0.35 ns against the 0.32 ns limit
# there, and one scan hop in T1 lost hold from 10 ps to 5.6 ps. In the slice the scan shift
# hops kept 9.0 ps of a 10 ps hold margin. The routed nets are therefore extracted
# here. Nets over a limit get buffers and endpoints below the hold margin get delay, both
# from the resizer, and only those nets are routed again. Every other cell keeps its place.
proc ::route_eco_extract { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc ::route_eco_misses { } {
  return [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
}

proc ::route_eco_hold { } {
  return [sta::time_sta_ui [sta::worst_slack_cmd "min"]]
}

# One delay cell ahead of each endpoint below the margin, where the level names the cell.
# The resizer's hold repair strings many buffers on side paths here: in the slice it put
# 1,290 of them on 82 endpoints. Endpoints within ROUTE_ECO_SETUP_GUARD of setup (100 ps
# unless the level sets it) are left alone.
proc ::route_eco_hold_cells { margin cell round } {
  set guard 100
  if { [info exists ::env(ROUTE_ECO_SETUP_GUARD)] } {
    set guard $::env(ROUTE_ECO_SETUP_GUARD)
  }
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set pin [get_property $path endpoint]
    set setup [get_property $pin slack_max]
    if { ![string is double -strict $setup] || $setup < $guard } {
      continue
    }
    # output ports have no cell to put the delay ahead of
    set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
    if { $inst eq "NULL" } {
      continue
    }
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]] \
      -buffer_name route_eco_hold${round}_$count -net_name route_eco_hold${round}_${count}_net
    incr count
  }
  puts "route ECO: $count delay cells ahead of endpoints below [format %.1f $margin] ps of hold"
}

::route_eco_extract
set misses [::route_eco_misses]
set hold [::route_eco_hold]
set hold_margin $::env(ROUTE_ECO_HOLD_MARGIN)
puts "route ECO: $misses slew or capacitance violations, worst hold [format %.1f $hold] after routing"

# A delay cell takes an SI pin's load off its driver, which then reaches its other loads
# sooner, so the slice runs up to ROUTE_ECO_ROUNDS rounds.
set rounds [expr {[info exists ::env(ROUTE_ECO_ROUNDS)] ? $::env(ROUTE_ECO_ROUNDS) : 1}]
for {set round 1} {$round <= $rounds && ($misses > 0 || $hold < $hold_margin)} {incr round} {
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay min -group_path_count 5 -format end
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco$round.odb

  set block [ord::get_db_block]
  set masters [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  if { $misses > 0 } {
    repair_design_helper
  }
  if { $hold < $hold_margin && [info exists ::env(ROUTE_ECO_HOLD_CELL)] } {
    ::route_eco_hold_cells $hold_margin $::env(ROUTE_ECO_HOLD_CELL) $round
  } elseif { $hold < $hold_margin } {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }

  # new and resized cells
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName] } {
      lappend changed $inst
      $inst setPlacementStatus PLACED
    }
  }
  puts "route ECO: [llength $changed] cells added or resized"

  detailed_placement
  foreach inst $locked {
    if { [$inst getPlacementStatus] == "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }

  # Nets whose pins changed lose their wires, so that the router draws them again.
  set rerouted 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  puts "route ECO: $rerouted more nets to route again"

  global_route -end_incremental
  detailed_route {*}$::all_args

  ::route_eco_extract
  set misses [::route_eco_misses]
  set hold [::route_eco_hold]
  puts "route ECO: $misses slew or capacitance violations, worst hold [format %.1f $hold] after round $round"
  if { $misses > 0 } {
    report_check_types -max_slew -max_capacitance -violators
  }
}
