# Readout macro and slice placement, found by master and instance name

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
set core_top [expr {[$core yMax] / $units}]

set spine_width 80.0
set channel 10.0
set keep_out 8.0
set landing_height 12.0

# Pins of the readout macro and the slices lie on the tracks of their own origins. Vertical
# tracks (M3, M5, M7) repeat every 0.576 um and horizontal ones (M4, M6) every 0.192 um, so
# each origin is snapped to those steps before place_macro.
set x_step 0.576
set y_step 0.192

# readout macro
set readout [$block findInst u_readout]
if {$readout eq "NULL"} {
    utl::error FLW 1 "no instance u_readout"
}
set readout_width [expr {[[$readout getMaster] getWidth] / $units}]
set readout_height [expr {[[$readout getMaster] getHeight] / $units}]
set readout_x [expr {$x_step * round(($centre - $readout_width / 2) / $x_step)}]
set readout_y [expr {$core_top - $readout_height}]
place_macro -macro_name [$readout getName] -location [list $readout_x $readout_y] -orientation R0 -exact
set readout_box [$readout getBBox]

# Keep-out around the readout macro. Its lower edge goes down to a row boundary, so no row
# is left half inside it.
set keep_out_units [expr {round($keep_out * $units)}]
set first_row [lindex [$block getRows] 0]
set row_bottom [[$first_row getBBox] yMin]
set row_height [[$first_row getSite] getHeight]
set keep_out_bottom [expr {$row_bottom + $row_height * (([$readout_box yMin] - $keep_out_units - $row_bottom) / $row_height)}]
odb::dbBlockage_create $block \
    [expr {[$readout_box xMin] - $keep_out_units}] \
    $keep_out_bottom \
    [expr {[$readout_box xMax] + $keep_out_units}] \
    [$readout_box yMax]

# Only power crosses the readout macro. The pin layers stay open over the pin strip at its
# south edge (0.5 um) so the router reaches the pins.
set tech [ord::get_db_tech]
set pin_strip [expr {round(0.5 * $units)}]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set bottom [$readout_box yMin]
    if {$layer_name in {M3 M5 M7}} {
        set bottom [expr {$bottom + $pin_strip}]
    }
    odb::dbObstruction_create $block $layer [$readout_box xMin] $bottom [$readout_box xMax] [$readout_box yMax]
}

# The landing strip under the readout macro holds T1 (every register that takes a macro
# output at its data pin), the logic that readout_valid feeds up to its registers, and the
# registers that drive the macro's request pins. Each of these paths has only the third of
# a period that the macro's clock-to-output and setup leave.
set landing {}
set frontier {}
foreach pin [$readout getITerms] {
    if {[$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] eq "CLOCK"} continue
    if {[$pin isOutputSignal]} {
        lappend frontier [$pin getNet]
        continue
    }
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "NULL" || [dict exists $landing [$driver getName]]} break
        dict set landing [$driver getName] $driver
        set inputs {}
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                lappend inputs $term
            }
        }
        if {[[$driver getMaster] isSequential] || [llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
}
for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {![$sink isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $landing [$inst getName]]} continue
            dict set landing [$inst getName] $inst
            if {[[$inst getMaster] isSequential]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend next [$out getNet]
                }
            }
        }
    }
    set frontier $next
}
utl::info FLW 10 "landing strip holds [dict size $landing] cells"

set strip [odb::dbRegion_create $block landing_strip]
odb::dbBox_create $strip \
    [expr {[$readout_box xMin] - $keep_out_units}] \
    [expr {$keep_out_bottom - round($landing_height * $units)}] \
    [expr {[$readout_box xMax] + $keep_out_units}] \
    $keep_out_bottom
set group [odb::dbGroup_create $strip landing_strip]
dict for {name inst} $landing {
    $group addInst $inst
}

# Slices: lanes 0 to 3 form the west column and lanes 4 to 7 the east one, each column in
# lane order from the north. The readout's data pins and the depth_data ports both run in
# lane order from west to east, so no lane's bus crosses the spine's centre line.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hacc_slice"} continue
    if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
        utl::error FLW 2 "slice instance [$inst getName] has no lane index"
    }
    dict set slices $lane $inst
}
if {[dict size $slices] != 8} {
    utl::error FLW 3 "found [dict size $slices] slices, expected 8"
}

set slice_master [[dict get $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / $units}]
set slice_height [expr {[$slice_master getHeight] / $units}]
set row_top [expr {$keep_out_bottom / $units - $landing_height}]
set south_strip [expr {$row_top - 4 * $slice_height - 3 * $channel}]
if {$south_strip < 20.0} {
    utl::error FLW 4 "the slices leave a south strip of [format %.1f $south_strip] um"
}
utl::info FLW 5 "slice [format %.3f $slice_width] x [format %.3f $slice_height] um, south strip [format %.1f $south_strip] um"

set west_x [expr {$x_step * floor(($centre - $spine_width / 2 - $slice_width) / $x_step)}]
set east_x [expr {$x_step * ceil(($centre + $spine_width / 2) / $x_step)}]
dict for {lane inst} $slices {
    set row [expr {$lane % 4}]
    set y [expr {$y_step * floor(($row_top - ($row + 1) * $slice_height - $row * $channel) / $y_step)}]
    if {$lane < 4} {
        place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation MY -exact
    }
}
