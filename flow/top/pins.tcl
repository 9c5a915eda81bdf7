# Top ports, all on the south edge

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set left [expr {[$die xMin] / $units + 2.0}]
set right [expr {[$die xMax] / $units - 2.0}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
set spine_half 40.0

# Ports by lane side. The depth records and the slices' scan chains of lanes 0 to 3 leave
# under the west column, those of lanes 4 to 7 under the east one, and everything else
# under the spine.
set west {}
set east {}
set spine {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[regexp {^depth_data\[(\d+)\]$} $name -> bit]} {
        if {$bit < 128} { lappend west $name } else { lappend east $name }
    } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain < 32} {
        if {$chain < 16} { lappend west $name } else { lappend east $name }
    } else {
        lappend spine $name
    }
}

set_io_pin_constraint -pin_names $west -region bottom:$left-[expr {$centre - $spine_half}]
set_io_pin_constraint -pin_names $east -region bottom:[expr {$centre + $spine_half}]-$right
set_io_pin_constraint -pin_names $spine -region bottom:[expr {$centre - $spine_half}]-[expr {$centre + $spine_half}]
