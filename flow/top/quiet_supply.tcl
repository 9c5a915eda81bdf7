# Quiet supply over the readout macro, drawn after pdngen

# A macro grid with M9 straps of its own would push the core's M9 off the readout macro, and
# with it the macro's VDD and VSS feed. So the VDDA straps are drawn here, midway between the
# core's VDD and VSS straps over the macro, and dropped onto the macro's VDDA stripes with the
# M8 to M9 via that pdngen made for the other two nets.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set readout [$block findInst u_readout]
set readout_box [$readout getBBox]
set quiet [$block findNet VDDA]
set m9 [$tech findLayer M9]
set m9_spacing [expr {round(1.0 * $units)}]

# pdngen may have added a strap of its own for the unconnected VDDA pins
foreach wire [$quiet getSWires] {
    odb::dbSWire_destroy $wire
}

# core M9 straps over the macro, and the via under them
set strap_centres {}
set strap_width 0
set stack_via NULL
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8" && [$box yMin] >= [$readout_box yMin]} {
                    set stack_via $via
                }
                continue
            }
            if {[$box getTechLayer] ne $m9 || [$box yMax] <= [$readout_box yMin]} continue
            if {[$box xMax] <= [$readout_box xMin] || [$box xMin] >= [$readout_box xMax]} continue
            lappend strap_centres [expr {([$box xMin] + [$box xMax]) / 2}]
            set strap_width [$box getDX]
        }
    }
}
if {$stack_via eq "NULL" || [llength $strap_centres] < 2} {
    utl::error FLW 20 "no core M9 straps with vias over u_readout"
}
set strap_centres [lsort -integer -unique $strap_centres]

# the macro's VDDA stripes
if {[$readout getOrient] ne "R0"} {
    utl::error FLW 21 "the quiet straps expect u_readout in R0"
}
lassign [$readout getLocation] origin_x origin_y
set stripe_centres {}
set stripe_x {}
set stripe_y {}
foreach pin [[[$readout getMaster] findMTerm VDDA] getMPins] {
    foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M8"} continue
        lappend stripe_centres [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
        lappend stripe_x [expr {$origin_x + [$box xMin]}] [expr {$origin_x + [$box xMax]}]
        lappend stripe_y [expr {$origin_y + [$box yMin]}] [expr {$origin_y + [$box yMax]}]
    }
}
set span_left [tcl::mathfunc::max {*}[lmap {low high} $stripe_x { set low }]]
set span_right [tcl::mathfunc::min {*}[lmap {low high} $stripe_x { set high }]]
set bottom [tcl::mathfunc::min {*}$stripe_y]
set top [tcl::mathfunc::max {*}$stripe_y]

# VDDA straps and vias
set quiet_wire [odb::dbSWire_create $quiet ROUTED]
set half [expr {$strap_width / 2}]
set count 0
foreach west [lrange $strap_centres 0 end-1] east [lrange $strap_centres 1 end] {
    set centre [expr {($west + $east) / 2}]
    if {$east - $west < 2 * $strap_width + 2 * $m9_spacing} continue
    if {$centre - $half < $span_left || $centre + $half > $span_right} continue
    odb::dbSBox_create $quiet_wire $m9 [expr {$centre - $half}] $bottom [expr {$centre + $half}] $top STRIPE
    foreach stripe_centre $stripe_centres {
        odb::dbSBox_create $quiet_wire $stack_via $centre $stripe_centre STRIPE
    }
    incr count
}
utl::info FLW 22 "$count VDDA straps over u_readout"

# the M5 and M6 blockage that pdn.tcl put over the keep-out band
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in {M5 M6} && [$box yMax] == [$readout_box yMin] + round(0.5 * $units)} {
        odb::dbObstruction_destroy $obstruction
    }
}
