# North, mid-spine and south placement groups, found by instance name

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Cells whose flat name matches one of the Tcl globs, leaving out blocks and cells that
# already belong to a group. The database keeps the escapes of bus indices in names
# (g_lane\[0\]), which are dropped before matching.
proc group_cells {block patterns} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

# a new group in a new region of the given boxes (x0 y0 x1 y1 in database units)
proc make_group {block name boxes cells} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType SUGGESTED
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    report_group_fill $group
    return $group
}

proc report_group_fill {group} {
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set cell_area 0.0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set box_area 0.0
    foreach box [[$group getRegion] getBoundaries] {
        set box_area [expr {$box_area + double([$box getDX]) * [$box getDY]}]
    }
    utl::info FLW 40 [format "group %s: %d cells, %.0f um2 in %.0f um2 (%.0f%%)" [$group getName] \
        [llength [$group getInsts]] [expr {$cell_area / $units / $units}] [expr {$box_area / $units / $units}] \
        [expr {100.0 * $cell_area / $box_area}]]
}

# slices by lane, the spine between the two columns, and the span of each slice's
# input pins
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hacc_slice" && [regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        dict set slices $lane $inst
    }
}
set slice_master [[dict get $slices 0] getMaster]
set pin_low [$slice_master getHeight]
set pin_high 0
foreach term [$slice_master getMTerms] {
    if {![string match in_fresh* [$term getName]]} continue
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            set pin_low [expr {min($pin_low, [$box yMin])}]
            set pin_high [expr {max($pin_high, [$box yMax])}]
        }
    }
}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_left [$core xMin]
set spine_right [$core xMax]
set slices_bottom [$core yMax]
set slices_top [$core yMin]
dict for {lane inst} $slices {
    set box [$inst getBBox]
    if {[$box xMax] <= $centre} {
        set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
        set spine_right [expr {min($spine_right, [$box xMin])}]
    }
    set slices_bottom [expr {min($slices_bottom, [$box yMin])}]
    set slices_top [expr {max($slices_top, [$box yMax])}]
    dict set pins_bottom $lane [expr {[$box yMin] + $pin_low}]
}

# North: the landing strip under the readout macro keeps the cells on the macro's own
# paths that macro_place.tcl put there. The rest of the north group (sequencer, active
# shift table, beat tags) goes to the head of the spine right under it. Beside the macro
# it drew the 384 shadow bits and the table's reads sideways past the macro's corners,
# whose horizontal tracks then overflowed.
set strip [$block findRegion landing_strip]
if {$strip eq "NULL"} {
    utl::error FLW 41 "no landing_strip region"
}
$strip setRegionType SUGGESTED
set strip_bottom [[lindex [$strip getBoundaries] 0] yMin]
set head [expr {round(40.0 * $units)}]
make_group $block north_spine [list [list $spine_left [expr {$strip_bottom - $head}] $spine_right $strip_bottom]] \
    [group_cells $block $::env(TOP_NORTH_CELLS)]

# T2 registers of the lanes whose slices lie in the upper two rows stand in a band of the
# spine level with the middle of their slices' pins, on the way down from T1. A bit then
# runs down the spine once, and the mid-spine band is left to the lanes of the lower rows.
# Other cells are kept out of a region, so the bands are no taller than the registers
# need.
set band_half [expr {round(20.0 * $units)}]
foreach row {0 1} {
    set cells {}
    foreach lane [list $row [expr {$row + 4}]] {
        lappend cells {*}[group_cells $block [list [string map [list LANE $lane] $::env(TOP_STAGE_LANE_CELLS)]]]
    }
    set level [expr {[dict get $pins_bottom $row] + ($pin_high - $pin_low) / 2}]
    make_group $block t2_row$row [list [list $spine_left [expr {$level - $band_half}] $spine_right [expr {$level + $band_half}]]] $cells
}

# Mid-spine: the control stage, the beat tags and the T2 registers of the lower two rows,
# across the spine in a band 60 um tall centred on the channel between the second and
# third slice rows. From there T1 and the farthest slice pins are both about 450 um away.
set rows_y [lsort -integer -unique [concat {*}[lmap inst [dict values $slices] {
    list [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}]]]
set middle [expr {([lindex $rows_y 3] + [lindex $rows_y 4]) / 2}]
set half [expr {round(30.0 * $units)}]
make_group $block mid_spine [list [list $spine_left [expr {$middle - $half}] $spine_right [expr {$middle + $half}]]] \
    [group_cells $block $::env(TOP_MID_CELLS)]

# South: the depth FIFO's bits go to the strip under the slice column of their lane, in
# lane order from the west as the depth_data ports are, so that the store spreads over
# the die's full width. In one heap under the spine its wiring overflowed the tracks.
# A band 4 um tall along the die's edge stays outside every region, for the port buffers
# that placement adds later.
set south_bottom [expr {[$core yMin] + round(4.0 * $units)}]
set lane_cells {}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    if {[regexp "^$::env(TOP_FIFO_BIT_CELLS)\$" [string map {\\ {}} [$inst getName]] -> bit] && $bit < 256} {
        dict lappend lane_cells [expr {$bit / 32}] $inst
    }
}
set column_spans [list [$core xMin] $spine_left $spine_right [$core xMax]]
for {set lane 0} {$lane < 8} {incr lane} {
    lassign [lrange $column_spans [expr {$lane < 4 ? 0 : 2}] [expr {$lane < 4 ? 1 : 3}]] column_left column_right
    set width [expr {($column_right - $column_left) / 4}]
    set left [expr {$column_left + ($lane % 4) * $width}]
    set right [expr {$lane % 4 == 3 ? $column_right : $left + $width}]
    set cells [expr {[dict exists $lane_cells $lane] ? [dict get $lane_cells $lane] : {}}]
    make_group $block fifo_lane$lane [list [list $left $south_bottom $right $slices_bottom]] $cells
}

# the rest of the south group under the spine, beside the shift and bus ports
make_group $block south_strip [list [list $spine_left $south_bottom $spine_right $slices_bottom]] \
    [group_cells $block $::env(TOP_SOUTH_CELLS)]

# The names above find registers and clock gates alone, since synthesis numbers the other
# cells. A region keeps every cell outside its group away, so each unnamed cell joins the
# group that most of its loads belong to, pass by pass back through cones of logic up to
# the registers that capture them. Cells whose loads are ports or slices then go by all
# their nets. A net counts once for each group on it, and nets of more than 8 pins
# (resets, enables, pointers) not at all, since they reach every group.
proc join_groups {block loads_only} {
    set joined 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE"} continue
        set votes {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} continue
            if {$loads_only && ![$term isOutputSignal]} continue
            set seen {}
            foreach other [$net getITerms] {
                set group [[$other getInst] getGroup]
                if {$other ne $term && $group ne "NULL"} {
                    dict set seen [$group getName] 1
                }
            }
            foreach name [dict keys $seen] {
                dict incr votes $name
            }
        }
        if {[dict size $votes] == 0} continue
        set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
        [$block findGroup [lindex $ranked 0]] addInst $inst
        incr joined
    }
    return $joined
}
foreach {loads_only passes} {1 40 0 6} {
    set joined 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set more [join_groups $block $loads_only]
        incr joined $more
        if {$more == 0} break
    }
    utl::info FLW 42 "$joined cells joined a group by [expr {$loads_only ? {their loads} : {all their nets}}]"
}
foreach group [$block getGroups] {
    report_group_fill $group
}

# The narrow gaps between the slice columns and the die's sides are kept free of cells.
# Their rows are only 1.5 um wide, and the router cannot reach cells there past the
# slices' obstructions.
odb::dbBlockage_create $block [$core xMin] $slices_bottom [expr {[$core xMin] + round(6.0 * $units)}] $slices_top
odb::dbBlockage_create $block [expr {[$core xMax] - round(6.0 * $units)}] $slices_bottom [$core xMax] $slices_top
