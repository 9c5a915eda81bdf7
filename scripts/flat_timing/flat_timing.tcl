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

# Each slice boundary pin, by the worst path through it: the arrival and required time at
# the pin's first cell inside the slice (an input) or at the slice's driver (an output), so
# the short wire between that cell and the pin is counted on the top's side.
# Copy names hold brackets, so they are compared as plain strings, not as patterns.
proc inside {copy name} { expr {[string first $copy/ $name] == 0} }

set check [expr {$corner eq "SS" ? "max" : "min"}]
set side [expr {$check eq "max" ? "setup" : "hold"}]
set pin_times [open $out/slice_pins.tsv w]
puts $pin_times [join {copy pin direction check arrival required slack startpoint endpoint} \t]
# The times are read from the path's report, because the layout tool mistakes the handles
# of path points for other objects once some thousand paths have been looked up. Along one
# path the slack is the same at every point, which gives the required time at the pin.
proc pin_times {pin copy direction check} {
    with_output_to_variable text {
        report_checks -through $pin -path_delay $check -group_path_count 1 -fields {input_pins} -digits 1
    }
    if {![regexp {Startpoint: (\S+)} $text -> startpoint]} { return {} }
    regexp {Endpoint: (\S+)} $text -> endpoint
    regexp {([-0-9.]+)\s+slack \(} $text -> slack
    set arrival ""
    foreach line [split [lindex [split [string map {"data arrival time" \x01} $text] \x01] 0] \n] {
        if {![regexp {([-0-9.]+) [\^v] (\S+) \(} $line -> time name]} continue
        if {![inside $copy $name]} continue
        set arrival $time
        if {$direction eq "input"} break
    }
    if {$arrival eq ""} {
        error "the worst path through [get_full_name $pin] has no point inside $copy"
    }
    set required [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]
    list $arrival $required $slack $startpoint $endpoint
}

foreach slice $slices {
    set copy [get_full_name $slice]
    foreach pin [get_pins -quiet $copy/*] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        set name [string range [get_full_name $pin] [string length $copy/] end]
        set found [pin_times $pin $copy $direction $check]
        if {[llength $found]} {
            lassign $found arrival required pin_slack startpoint endpoint
            set found [list [format %.1f $arrival] [format %.1f $required] [format %.1f $pin_slack] $startpoint $endpoint]
        } else {
            set found {"" "" "" "" ""}
        }
        puts $pin_times [join [concat [list $copy $name $direction $side] $found] \t]
    }
}
close $pin_times

# Clock arrival at each slice copy's registers, midway between early and late, and the
# register nearest their mean, against which the slice's own SDC sets its port budgets.
# Macros and clock gates are left out, as in the slice's SDC.
proc clock_times {pin} {
    with_output_to_variable text { report_arrival $pin }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

set clock_file [open $out/slice_clock.tsv w]
puts $clock_file [join {copy registers mean_arrival min_arrival max_arrival reference reference_early reference_late} \t]
foreach slice $slices {
    set copy [get_full_name $slice]
    set times {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set pin_name [get_full_name $pin]
        if {![inside $copy $pin_name]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set clock_out 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} { set clock_out 1 }
        }
        if {$clock_out} continue
        set pair [clock_times $pin]
        if {[llength $pair]} {
            dict set times $pin_name [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
            set register($pin_name) $pin
        }
    }
    set values [dict values $times]
    if {![llength $values]} {
        error "no clocked register found in $copy"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set nearest ""
    dict for {pin_name time} $times {
        if {$nearest eq "" || abs($time - $mean) < $gap} {
            set nearest $pin_name
            set gap [expr {abs($time - $mean)}]
        }
    }
    lassign [clock_times $register($nearest)] early late
    puts $clock_file [join [list $copy [llength $values] [format %.1f $mean] \
        [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]] \
        [string range $nearest [string length $copy/] end] $early $late] \t]
}
close $clock_file

# Every endpoint once, in the class of its worst path: setup at the slow corner, hold at
# the fast one. The worst few of each class are reported in full.
set copies [lmap slice $slices { get_full_name $slice }]
proc place_of {name copies} {
    if {[string first / $name] < 0} { return port }
    if {[string match u_readout/* $name]} { return macro }
    foreach copy $copies {
        if {[inside $copy $name]} { return $copy }
    }
    return top
}

proc path_class {start end copies} {
    set from [place_of $start $copies]
    set to [place_of $end $copies]
    if {$from eq "macro" || $to eq "macro"} { return readout_macro }
    if {$from eq "port" || $to eq "port"} { return ports }
    if {$from eq "top" && $to eq "top"} { return inside_top }
    if {$from eq "top"} { return top_to_slice }
    if {$to eq "top"} { return slice_to_top }
    if {$from eq $to} { return inside_slice }
    return slice_to_slice
}

set endpoint_file [open $out/endpoints.tsv w]
puts $endpoint_file [join {class check slack startpoint endpoint start_clock end_clock} \t]
set shown {}
set class_report $out/class_paths.rpt
set stream [open $class_report w]
puts $stream "Flat timing, mode $mode, corner $corner, $side: the worst paths of each class\n"
close $stream
foreach path [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack] {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set class [path_class $start $end $copies]
    set clocks [lmap key {startpoint_clock endpoint_clock} {
        set clock [get_property $path $key]
        expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}
    }]
    puts $endpoint_file [join [concat [list $class $side [format %.1f [get_property $path slack]] $start $end] $clocks] \t]
    dict incr shown $class
    if {[dict get $shown $class] <= 3} {
        set stream [open $class_report a]
        puts $stream "class $class, path [dict get $shown $class]"
        close $stream
        report_checks -from $start_pin -to $end_pin -path_delay $check \
            -fields {slew cap fanout} -digits 1 >> $class_report
    }
}
close $endpoint_file

# one line of figures, in ps
set summary [open $out/summary.tsv w]
puts $summary [join {mode corner setup_wns setup_tns hold_wns hold_tns top_to_slice_setup top_to_slice_hold
    slice_to_top_setup slice_to_top_hold} \t]
set figures [list $setup_wns $setup_tns $hold_wns $hold_tns $slack(top_to_slice,max) $slack(top_to_slice,min) \
    $slack(slice_to_top,max) $slack(slice_to_top,min)]
set figures [lmap value $figures { expr {$value eq "" ? "" : [format %.1f $value]} }]
puts $summary [join [concat $mode $corner $figures] \t]
close $summary
