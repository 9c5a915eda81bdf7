# The router's own check of the whole ECO layout, every wire read from the spliced DEF

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
detailed_route -check_only -output_drc $::env(ECO_REPORT) -verbose 1

set stream [open $::env(ECO_REPORT)]
set count [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "ECO route check: $count violations"
if {$count > 0} {
  utl::error ECO 30 "the ECO layout has $count router violations, listed in $::env(ECO_REPORT)"
}
