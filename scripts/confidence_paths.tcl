# Setup paths of release 1.4's confidence term in a routed slice, on a sign-off run's database and
# slow-corner parasitics: the window sum into merge_window_sum and the echo test into
# select_confidence_allowed.
#   SIGNOFF_OUT=<run folder> SLICE_SDC=<func SDC> LIBS="<slow Liberty files>" openroad -exit scripts/confidence_paths.tcl

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(SIGNOFF_OUT)/layout/final.odb
read_spef $::env(SIGNOFF_OUT)/parasitics/SS.spef
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -to [get_pins {merge_window_sum*/D}] -group_path_count 3 -format end
report_checks -path_delay max -from [get_pins {merge_window_sum*/CLK merge_conf_min*/CLK}] \
  -to [get_pins {select_confidence_allowed*/D}] -format end
report_checks -path_delay max -to [get_pins {select_confidence_allowed*/D}] -format end
report_checks -path_delay max -to [get_pins {merge_window_sum*/D}]
