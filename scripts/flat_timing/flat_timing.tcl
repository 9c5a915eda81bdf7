# Flat timing of the top with every slice copy linked in, one mode and one corner

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out

# Liberty of the corner
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $kit_libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $kit_libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $kit_libs/fakeram_256x128.lib
read_liberty $::env(FLAT_READOUT_LIB)

# both levels' netlists, linked through the slice module
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design hacc_top

set slices [get_cells -hierarchical -filter "ref_name == hacc_slice" *]
if {[llength $slices] != 8} {
    error "expected 8 slice copies linked from the slice netlist, found [llength $slices]"
}

# parasitics, each slice copy under its own instance path
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# The SDCs take the port budgets from the mean clock arrival, which needs the tree.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# recovery, removal and clock gate checks
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Period scale, for a run that must fail. A clock redefined under its own name keeps its
# port delays and exceptions.
set scale $::env(FLAT_PERIOD_SCALE)
if {$scale != 1} {
    set clocks [lmap clock [all_clocks] {
        list [get_name $clock] [get_property $clock period] [get_property $clock sources]
    }]
    foreach clock $clocks {
        lassign $clock name period sources
        set period [expr {$period * $scale}]
        create_clock -name $name -period $period -waveform [list 0 [expr {$period / 2}]] $sources
        puts "FLAT period of $name scaled to $period"
    }
    set_propagated_clock [all_clocks]
}

# Once an arrival has been asked for, a load that the SDC sets later is not timed until
# the parasitics are read again. Only the top's nets reach the ports.
read_spef $::env(FLAT_TOP_SPEF)

report_parasitic_annotation > $out/annotation.rpt

# slack of the whole design
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

# worst paths across the slice boundary, in each direction
set slice_pins [lmap slice $slices { string cat [get_full_name $slice] /* }]
set slice_inputs [get_pins -filter "direction == input" $slice_pins]
set slice_outputs [get_pins -filter "direction == output" $slice_pins]

proc worst_path {pins check} {
    set paths [find_timing_paths -through $pins -path_delay $check -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return {"" "" ""} }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set report [open $out/paths.rpt w]
puts $report "Flat timing, mode $mode, corner $corner\n"
close $report
set boundary [open $out/boundary.tsv w]
foreach {label pins} [list top_to_slice $slice_inputs slice_to_top $slice_outputs] {
    foreach {check side} {max setup min hold} {
        lassign [worst_path $pins $check] slack($label,$check) startpoint endpoint
        puts $boundary [join [list $label $side $slack($label,$check) $startpoint $endpoint] \t]
        report_checks -through $pins -path_delay $check -group_path_count 3 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 1 >> $out/paths.rpt
        report_checks -through $pins -path_delay $check -group_path_count 20 -endpoint_path_count 1 \
            -format end -digits 1 >> $out/paths.rpt
    }
}
close $boundary
foreach check {max min} {
    report_checks -path_delay $check -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $out/paths.rpt
    report_checks -path_delay $check -group_path_count 20 -format end -digits 1 >> $out/paths.rpt
}

# one line of figures, in ps
set summary [open $out/summary.tsv w]
puts $summary [join {mode corner setup_wns setup_tns hold_wns hold_tns top_to_slice_setup top_to_slice_hold
    slice_to_top_setup slice_to_top_hold} \t]
set figures [list $setup_wns $setup_tns $hold_wns $hold_tns $slack(top_to_slice,max) $slack(top_to_slice,min) \
    $slack(slice_to_top,max) $slack(slice_to_top,min)]
set figures [lmap value $figures { expr {$value eq "" ? "" : [format %.1f $value]} }]
puts $summary [join [concat $mode $corner $figures] \t]
close $summary
