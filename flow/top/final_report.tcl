# Timing of the routed top, each corner on its own parasitics

# the committed SDC, as sign-off reads it
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]

# The flow reads the SPEF once for all corners, which leaves hold at the fast corner a
# few ps off. Each corner reads it again here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

global timing_report
set timing_report $::env(REPORTS_DIR)/6_top_timing.rpt
close [open $timing_report w]

proc record {args} {
  global timing_report
  tee -file $timing_report -append -quiet $args
}

record report_design_area
foreach check {max min} {
  record report_worst_slack -$check -digits 1
  record report_tns -$check -digits 1
}

# setup at the slow corner, hold at the fast one
foreach {check corner} [list max [lindex $::env(CORNERS) 0] min [lindex $::env(CORNERS) end]] {
  record puts "\n$check paths at $corner"
  record report_checks -path_delay $check -scenes $corner -group_path_count 3 \
    -fields {slew cap fanout} -digits 1
  record report_checks -path_delay $check -scenes $corner -group_path_count 20 -format end -digits 1
}

foreach corner $::env(CORNERS) {
  record puts "\nclock at $corner"
  record report_clock_skew -scenes $corner -digits 1
  record report_clock_skew -hold -scenes $corner -digits 1
}
record report_check_types -max_slew -max_capacitance -max_fanout -violators
