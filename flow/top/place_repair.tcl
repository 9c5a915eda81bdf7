# Setup repair on the placed top, clocks still ideal

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# scan_en is held by case analysis, so repairs neither buffer its net properly nor see its
# slew. Its tree, a chain up the spine that placement left with cells as small as BUFx2
# driving 130 um and ten clock gates, came out 21% over the slew limit after routing.
# Every cell of the tree is made the strongest of its kind here and kept so by every
# later repair.
proc tree_cells {net} {
  set cells {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {![$term isInputSignal] || [$master isBlock] || [$master isSequential]} continue
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} continue
    lappend cells $inst {*}[tree_cells [[lindex $outputs 0] getNet]]
  }
  return $cells
}
set scan_cells [tree_cells [[[ord::get_db_block] findBTerm scan_en] getNet]]
foreach inst $scan_cells {
  set name [[$inst getMaster] getName]
  if {[string match BUF* $name]} {
    replace_cell [$inst getName] BUFx12f_ASAP7_75t_R
  } elseif {[string match INV* $name]} {
    replace_cell [$inst getName] INVx13_ASAP7_75t_R
  }
  set_dont_touch [get_cells [$inst getName]]
}
utl::info FLW 60 "[llength $scan_cells] cells on scan_en made strongest and kept"

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
