# Placed slice: legal macros and cells, connected supplies, every endpoint constrained

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# A faulty constraint file for the check's own test can be read on top.
if {[info exists ::env(CHECK_EXTRA_SDC)]} {
  source $::env(CHECK_EXTRA_SDC)
}

# placement and macros
check_placement -verbose
set block [ord::get_db_block]
set outline [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$outline xMin] || [$box yMin] < [$outline yMin] ||
      [$box xMax] > [$outline xMax] || [$box yMax] > [$outline yMax]} {
    error "macro [$inst getName] is unplaced or outside the die"
  }
}

# supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# constraints
# Library notes printed while timing is updated are not findings.
with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
set findings [lsearch -all -inline -not -regexp [split $report "\n"] {^\s*$|^\[(WARNING|INFO) }]
if {[llength $findings]} {
  puts [join $findings "\n"]
  error "unconstrained endpoints in the placed slice"
}
puts "placed slice: macros legal, supplies connected, every endpoint constrained"
