# Views of the routed top for chip integration: one corner's timing model a session, and the
# LEF abstract

set corner $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $::env(VIEW_BLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_LAYOUT)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

set name hacc_top_[string tolower $corner]
write_timing_model -library_name $name -cell_name hacc_top $::env(VIEW_DIR)/$name.lib
puts [format "Clock insertion at %s: mean register arrival %.1f ps" $corner [mean_clock_arrival clk]]

# The SoC's bumps land on the M9 straps, so those become the supply pins of the abstract, and
# the rest of the grid stays inside it as obstruction.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set m9 [[ord::get_db_tech] findLayer M9]
  foreach supply {VDD VSS VDDA} {
    set net [$block findNet $supply]
    set port [odb::dbBTerm_create $net $supply]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
    set pin [odb::dbBPin_create $port]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m9} {
          odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    $pin setPlacementStatus FIRM
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/hacc_top.lef
}
