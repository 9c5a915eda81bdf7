# Top power grid, from the cell rails up to the M8/M9 mesh

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $units}]
set readout [$block findInst u_readout]
set readout_box [$readout getBBox]

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {^u_readout$} -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# The M7 strap pairs sit in the 2.4 um gaps that the readout macro leaves in its pin row,
# one in the middle of every 20 um lane, so the pair pitch is 20 um and the offset follows
# the macro. Strap offsets give the centre line of the first strap.
set m7_width 0.544
set m7_spacing 0.6
set m7_pitch 20.0
set gap_centre [expr {[$readout_box xMin] / $units + 10.0}]
set first_centre [expr {$gap_centre - ($m7_width + $m7_spacing) / 2}]
set m7_offset [expr {fmod($first_centre - $core_left + 10 * $m7_pitch, $m7_pitch)}]

# M9 carries VDD and VSS 6 um apart, so every 16 um bump pad lies over a strap of its net.
# The straps line up with the readout macro's centre, so the VDDA straps that
# quiet_supply.tcl draws between them fall the same way on both halves of the macro. Note
# that at 2 um width those VDDA straps keep exactly the 1 um spacing that wide M9 needs.
# A VSS strap runs on the centre line. The grid analysis draws the macro's current at the
# middle of each supply stripe, and VSS returns both supplies (55 mW), so it gets the
# shortest M8 path. With VDD there instead, VSS read 2.09% at the macro's pins (R009).
set m9_width 2.0
set m9_pitch 12.0
set macro_centre [expr {([$readout_box xMin] + [$readout_box xMax]) / 2.0 / $units}]
set m9_offset [expr {fmod($macro_centre - $core_left + 100 * $m9_pitch, $m9_pitch)}]

# The M5 and M6 straps feed the rails of the top's dense cell rows (landing strip, spine,
# south strip) every 2.16 um, as the platform's own grid does. A blockage over the upper
# 6 um of the readout macro's keep-out band keeps them off the tracks by which its pins
# leave; quiet_supply.tcl removes it again once the grid is built.
set band_bottom [expr {[$readout_box yMin] - round(6.0 * $units)}]
set band_top [expr {[$readout_box yMin] + round(0.5 * $units)}]
foreach layer_name {M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        [expr {[$readout_box xMin] - round(8.0 * $units)}] $band_bottom \
        [expr {[$readout_box xMax] + round(8.0 * $units)}] $band_top
}

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch -offset $m9_offset -nets {VSS VDD}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 straps are their supply pins
define_pdn_grid -macro -cells hacc_slice -name slices -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Readout macro: its M8 stripes are its supply pins. With no halo and no straps of its own,
# the core's M9 straps run on over the macro and drop onto its VDD and VSS stripes.
define_pdn_grid -macro -instances u_readout -name readout -voltage_domains CORE -grid_over_boundary -halo 0
add_pdn_connect -grid readout -layers {M8 M9} -cut_pitch 0.114

