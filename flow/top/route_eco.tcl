# Slew and capacitance after detailed routing

# The repairs before routing judge each wire from the global route. One long scan-out net,
# routed in M7 jogs with many vias, came out at 0.35 ns against the 0.32 ns limit there. The
# routed nets are therefore extracted here, and a net over a limit gets buffers from the
# resizer and is routed again. Every other cell keeps its place and every other net its wires.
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

::route_eco_extract

set misses [::route_eco_misses]
puts "route ECO: $misses slew or capacitance violations after routing"

if { $misses > 0 } {
  report_check_types -max_slew -max_capacitance -violators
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
  repair_design_helper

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
  puts "route ECO: $rerouted nets to route again"

  global_route -end_incremental
  detailed_route {*}$::all_args

  ::route_eco_extract
  set misses [::route_eco_misses]
  puts "route ECO: $misses slew or capacitance violations after the ECO"
  if { $misses > 0 } {
    report_check_types -max_slew -max_capacitance -violators
  }
}
