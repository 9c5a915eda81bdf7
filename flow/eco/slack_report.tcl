# Slack on the base layout at SS, read before a patch is written: the level's probe
# file (ECO_PROBE) names the pins and paths

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(ECO_PROBE_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_PROBE_LAYOUT)

set ::clock_tree_built 1
read_sdc $::env(ECO_PROBE_SDC)
read_spef $::env(ECO_PROBE_SPEF)
set_propagated_clock [all_clocks]

proc pin_slack {pin} {
  set object [get_pins $pin]
  set net [get_nets -of_objects $object]
  puts [format "%-45s net %-14s arrival %7.1f  slack %7.1f" $pin [get_full_name $net] \
    [get_property $object arrival_max_rise] [get_property $object slack_max]]
}

source $::env(ECO_PROBE)
