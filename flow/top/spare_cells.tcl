# Spare cells of the top, along the spine and in the south strip

# The spine is the span between the slice columns, the south strip the span below the
# lowest slices. The channels between slices and the margins beside them stay out.
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_left [$core xMin]
set spine_right [$core xMax]
set slices_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hacc_slice"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $centre} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
  set slices_bottom [expr {min($slices_bottom, [$box yMin])}]
}
set spare_areas [list \
  [list $spine_left [$core yMin] $spine_right [$core yMax]] \
  [list [$core xMin] [$core yMin] [$core xMax] $slices_bottom]]

source [file join [file dirname [info script]] .. spare_cells.tcl]
