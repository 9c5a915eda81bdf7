# Pins on the east edge, which faces the spine in the master

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]

exclude_io_pin_region -region left:* -region top:* -region bottom:*

# The beat arrives from the spine register at the middle of the slice, and the
# merge datapath starts between the two banks.
set beat_ports {}
foreach bterm [$block getBTerms] {
  if {[string match in_* [$bterm getName]]} {
    lappend beat_ports [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $beat_ports \
  -region right:[expr {0.3 * $height}]-[expr {0.7 * $height}]
