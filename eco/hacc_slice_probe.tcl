# Slack on the slice's base layout where the release 1.2 patch taps it

puts "peak count bits, the zero test's inputs"
for {set bit 0} {$bit < 10} {incr bit} {
  pin_slack "write_peak_count\[$bit\]\$_DFF_P_/D"
}

puts "\n~allowed, the stored and record confidence registers' condition, and its loads"
pin_slack {peak_confidence_allowed$_DFF_P_/QN}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins {peak_confidence_allowed$_DFF_P_/QN}]] -filter "direction==input"] {
  pin_slack [get_full_name $pin]
}

puts "\nstored and record confidence registers"
foreach pattern {write_confidence* rec_confidence*} {
  foreach cell [get_cells $pattern] {
    pin_slack [get_full_name $cell]/D
  }
}

puts "\nworst paths: count to its register, and to the confidence registers"
report_checks -to [get_pins {write_peak_count[0]$_DFF_P_/D}] -digits 1
report_checks -to [get_pins {write_confidence[3]$_DFF_P_/D}] -digits 1
report_checks -to [get_pins {rec_confidence[2]$_DFF_P_/D}] -digits 1
