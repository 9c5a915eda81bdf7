# Static IR drop of the top at TT, fed at the bump map's source points, on the placed
# database unless IR_LAYOUT names another

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach lib [concat $::env(IR_SLICE_LIBS) $::env(IR_READOUT_LIB)] {
    read_liberty $lib
}
set layout [expr {[info exists ::env(IR_LAYOUT)] ? $::env(IR_LAYOUT) : "$::env(RESULTS_DIR)/3_place.odb"}]
if {[file extension $layout] eq ".def"} {
    foreach lef $::env(IR_LEFS) {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
read_sdc $::env(SDC_FILE)

# Sheet and via resistances in ohm a square and ohm a cut, the values that the sign-off IR
# log lists for ASAP7. The platform's own give M8 and M9 none, and M7 to M9 are thin here.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set sheet_ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer_name ohms} $sheet_ohms {
    [$tech findLayer $layer_name] setResistance $ohms
}

set units [$block getDbUnitsPerMicron]

# Block instances draw what IR_BLOCK_MW gives for their master, in mW a copy.
foreach {master milliwatts} [string map {= " "} $::env(IR_BLOCK_MW)] {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts / 1000.0}]
        }
    }
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VDDA -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Each source point becomes a square pin as wide as the strap under it, as sign-off models
# a bump.
source $::env(IR_SOURCES)
set layer [$tech findLayer M9]
dict for {net_name points} $bump_sources {
    set net [$block findNet $net_name]
    set strap_half 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                set strap_half [expr {min([$box getDX], [$box getDY]) / 2}]
            }
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net $net_name]
        $port setSigType [$net getSigType]
        $port setIoType INOUT
    }
    set pin [odb::dbBPin_create $port]
    foreach point $points {
        lassign $point layer_name x y
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        odb::dbBox_create $pin $layer [expr {$x - $strap_half}] [expr {$y - $strap_half}] [expr {$x + $strap_half}] [expr {$y + $strap_half}]
    }
    $pin setPlacementStatus FIRM
}

set report [open $::env(IR_REPORT) w]
puts $report "net\tworst_mv\tworst_pct\tat\treadout_mv\treadout_pct\tslices_mv\tslices_pct"
foreach net_name {VDD VSS VDDA} {
    set volts [expr {$net_name eq "VSS" ? 0.0 : 0.7}]
    set csv $::env(REPORTS_DIR)/ir_$net_name.csv
    analyze_power_grid -net $net_name -voltage_file $csv

    set worst 0.0
    set where ""
    set readout 0.0
    set slices 0.0
    set stream [open $csv]
    gets $stream header
    set columns [split $header ,]
    set name_column [lsearch -regexp $columns {Instance}]
    set volt_column [lsearch -regexp $columns {Voltage}]
    set x_column [lsearch -regexp $columns {X location}]
    set y_column [lsearch -regexp $columns {Y location}]
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set name [string trim [lindex $fields $name_column]]
        set drop [expr {abs([lindex $fields $volt_column] - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set where "$name ([string trim [lindex $fields $x_column]], [string trim [lindex $fields $y_column]])"
        }
        if {$name eq "u_readout" && $drop > $readout} {
            set readout $drop
        }
        if {[string match *u_slice* $name] && $drop > $slices} {
            set slices $drop
        }
    }
    close $stream
    puts $report [format "%s\t%.2f\t%.3f\t%s\t%.2f\t%.3f\t%.2f\t%.3f" $net_name [expr {$worst * 1e3}] [expr {$worst / 0.7 * 100}] $where \
        [expr {$readout * 1e3}] [expr {$readout / 0.7 * 100}] [expr {$slices * 1e3}] [expr {$slices / 0.7 * 100}]]
}
close $report
puts [read [open $::env(IR_REPORT)]]
