# Static IR drop at the readout macro's pins, each supply net at the macro's own current

set out $::env(IR_OUT)
file mkdir $out

# Liberty at TT, the corner of the sign-off power and IR checks
set kit $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$date.lib.gz
    }
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
foreach lib $::env(IR_BLOCK_LIBS) {
    read_liberty $lib
}

if {[file extension $::env(IR_LAYOUT)] eq ".def"} {
    foreach lef $::env(IR_LEFS) {
        read_lef $lef
    }
    read_def $::env(IR_LAYOUT)
} else {
    read_db $::env(IR_LAYOUT)
}
read_sdc $::env(IR_SDC)

# Sheet and via resistances in ohm a square and ohm a cut, the values that the sign-off IR
# log lists for ASAP7. The platform's own give M8 and M9 none, and M7 to M9 are thin here.
set sheet_ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer_name ohms} $sheet_ohms {
    [[ord::get_db_tech] findLayer $layer_name] setResistance $ohms
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set readout [$block findInst u_readout]
if {$readout eq "NULL"} {
    error "no u_readout in $::env(IR_LAYOUT)"
}

# other blocks' power, in mW a copy
foreach {master milliwatts} [string map {= " "} $::env(IR_BLOCK_MW)] {
    set copies 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
            incr copies
        }
    }
    if {!$copies} {
        error "no instance of $master for its power"
    }
}

# Each bump's source points become squares as wide as the M9 strap under them. A point
# off every strap of its net means a bump map older than the grid, so it stops the check.
source $::env(IR_SOURCES)
set top_layer [[ord::get_db_tech] findLayer M9]
set limit_pct $::env(IR_LIMIT_PCT)
set results {}
foreach {net_name milliwatts} [string map {= " "} $::env(IR_MACRO_MW)] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![dict exists $bump_sources $net_name]} {
        error "no supply net $net_name or no source points for it"
    }
    set supply [expr {$net_name eq "VSS" ? 0.0 : 0.7}]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set sources [open $out/sources_$net_name.csv w]
    set off 0
    foreach point [dict get $bump_sources $net_name] {
        lassign $point layer_name x y
        set x_db [expr {round($x * $units)}]
        set y_db [expr {round($y * $units)}]
        set size ""
        foreach strap $straps {
            lassign $strap x_min y_min x_max y_max
            if {$x_db >= $x_min && $x_db <= $x_max && $y_db >= $y_min && $y_db <= $y_max} {
                set size [expr {min($x_max - $x_min, $y_max - $y_min) / double($units)}]
                break
            }
        }
        if {$size eq ""} {
            incr off
            continue
        }
        puts $sources [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $supply]
    }
    close $sources
    if {$off} {
        error "$off source points of $net_name lie on no M9 strap of the net"
    }

    # the macro at its own current on this net, every other block as above
    set_pdnsim_net_voltage -net $net_name -voltage $supply
    set_pdnsim_inst_power -inst u_readout -power [expr {$milliwatts / 1000.0}]
    analyze_power_grid -net $net_name -vsrc $out/sources_$net_name.csv -voltage_file $out/voltage_$net_name.csv

    # The voltage file gives a block's pin the worst voltage along all of its shapes, so the
    # macro's row is the drop at its pins.
    set drop ""
    set worst 0.0
    set stream [open $out/voltage_$net_name.csv]
    set columns [split [gets $stream] ,]
    set name_column [lsearch -regexp $columns {Instance}]
    set volt_column [lsearch -regexp $columns {Voltage}]
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields $volt_column]
        set worst [expr {max($worst, abs($volts - $supply))}]
        if {[string trim [lindex $fields $name_column]] eq "u_readout"} {
            set drop [expr {abs($volts - $supply)}]
        }
    }
    close $stream
    if {$drop eq ""} {
        error "the analysis of $net_name gives no voltage at u_readout"
    }
    lappend results [list $net_name $milliwatts $drop $worst]
}

# Report against the limit, in % of 0.7 V
set lines [list [format "%-5s %8s %11s %11s %9s %12s  %s" net macro_mw readout_mv readout_pct limit_pct \
    net_worst_mv verdict]]
set failed 0
foreach result $results {
    lassign $result net_name milliwatts drop worst
    set percent [expr {$drop / 0.7 * 100}]
    set verdict [expr {$percent <= $limit_pct ? "met" : "OVER"}]
    if {$verdict ne "met"} {
        incr failed
    }
    lappend lines [format "%-5s %8.1f %11.2f %11.3f %9.2f %12.2f  %s" $net_name $milliwatts \
        [expr {$drop * 1e3}] $percent $limit_pct [expr {$worst * 1e3}] $verdict]
}
set report [open $out/macro_ir.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts "MACRO IR [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
