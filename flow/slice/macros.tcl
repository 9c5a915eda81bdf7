# SRAM field: bank 0 north, bank 1 south, three SRAMs a bank along the west edge

# Each SRAM is mirrored (MY) so that its pin edge faces east, towards the
# datapath, with a pin channel of SRAM_CHANNEL east of it. The west column is
# flush with the core edge and the banks with the north and south edges,
# because rows narrower than 14 um beside a macro get no taps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_bank(\d)_sram(\d)} [$inst getName] -> bank column]} {
    error "SRAM [$inst getName] names no bank and column"
  }
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]

  set step [expr {$site_width * ceil(($width + $::env(SRAM_CHANNEL)) / $site_width)}]
  set x [expr {$core_left + $column * $step}]
  set y [expr {$bank == 0 ? $core_top - $height : $core_bottom}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  incr placed
}
puts "SRAM field: $placed SRAMs placed"
