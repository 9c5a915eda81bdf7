# Core size of the slice, from the netlist's cell and SRAM area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Every flop becomes its scan twin after the floorplan, so the core is sized for the twins.
set cell_area 0.0
set sram_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set core_area [expr {($cell_area + $scan_growth + $sram_area) / $utilization}]

# Width on the placement site, height on rows that are also on the M4 pitch,
# so that SRAMs flush with the north edge keep their pins on track.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set height_step 2.16
set width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set height [expr {$height_step * round($core_area / $width / $height_step)}]

puts [format "Slice core: cells %.1f um2, scan growth %.1f um2, SRAMs %.1f um2" \
  $cell_area $scan_growth $sram_area]
puts [format "Slice core: %.3f x %.3f um at %.1f%% utilization" \
  $width $height [expr {100.0 * ($cell_area + $scan_growth + $sram_area) / ($width * $height)}]]

# Rails on the core's top and bottom rows, and the M5 straps that land on them,
# reach past the row edge, so the die keeps one height step above and below
# the core. East and west the core reaches the die edge.
set margin $height_step
set ::env(DIE_AREA) [list 0 0 $width [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [list 0 $margin $width [expr {$height + $margin}]]
