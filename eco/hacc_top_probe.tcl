# Slack on the top's base layout where the release 1.2 patch taps it

puts "read data bits 0 and 1, and the ID select (the input of bit 30's output buffer)"
foreach pin {output415/A output423/A output427/A} {
  pin_slack $pin
}
report_checks -to [get_ports {hrdata[0] hrdata[1]}] -digits 1
