# Views of the routed slice for the top: one corner's timing model a session,
# and the LEF abstract

set corner $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(VIEW_LAYOUT)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

set name hacc_slice_[string tolower $corner]
write_timing_model -library_name $name -cell_name hacc_slice $::env(VIEW_DIR)/$name.lib

# The top balances its tree against this figure, and the top's leaves reach the clock pin
# with about 25 ps of slew, which the model's ideal clock port leaves out.
set_input_transition 25 [get_ports clk]
set insertion [format %.1f [mean_clock_arrival clk]]
puts "Clock insertion at $corner: mean register arrival $insertion ps"
set stream [open $::env(VIEW_DIR)/${name}_insertion.txt w]
puts $stream $insertion
close $stream
report_clock_latency -digits 1

# The follow-pin rails end at the east and west edges, where the grid also
# made M1 and M2 supply pins of them. The top joins the slice's supplies on the
# M6 straps alone, so the abstract keeps those and nothing else.
if {$corner eq "SS"} {
  foreach supply {VDD VSS} {
    foreach bpin [[[ord::get_db_block] findBTerm $supply] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          odb::dbBox_destroy $box
        }
      }
      if {![llength [$bpin getBoxes]]} {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/hacc_slice.lef
}
