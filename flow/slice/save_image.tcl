# Picture of a layout from its DEF, with the supply nets hidden

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
# IMAGE_AREA (x0 y0 x1 y1 in um) crops the picture
if {[info exists ::env(IMAGE_AREA)]} {
  set area $::env(IMAGE_AREA)
}

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# IMAGE_NETS (a name pattern): signal nets hidden but those, which are highlighted
if {[info exists ::env(IMAGE_NETS)]} {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  select -type Net -name $::env(IMAGE_NETS) -highlight 0
}
# um per pixel: IMAGE_RESOLUTION, or 0.2 for a full-size picture
set resolution 0.2
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -area $area -resolution $resolution $::env(LAYOUT_IMAGE)
exit
