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

::route_eco_extract
set misses [::route_eco_misses]
set hold [::route_eco_hold]
set hold_margin $::env(ROUTE_ECO_HOLD_MARGIN)
puts "route ECO: $misses slew or capacitance violations, worst hold [format %.1f $hold] after routing"

if { $misses > 0 || $hold < $hold_margin } {
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay min -group_path_count 5 -format end
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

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
  if { $hold < $hold_margin } {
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
  puts "route ECO: $misses slew or capacitance violations, worst hold [format %.1f $hold] after the ECO"
  if { $misses > 0 } {
    report_check_types -max_slew -max_capacitance -violators
  }
}
