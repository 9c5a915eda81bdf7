# Release 1.2 patch of the slice: confidence grows only on a peak count of 1 or more
#
# The stored and record confidence are zero when the peak stage's ~allowed net is high.
# The patch ORs "peak count is zero" into that net for the gates that form the stored
# confidence and the record's low bits, and into the output of the gate that forms the
# record's capped bits. The count arrives about 820 ps into the cycle and those gates need
# the result by about 945 ps, which a tree of the spare NOR2 and NAND2 cells 15 to 40 um
# apart missed by 237 ps, and new OR5 cells with the spare AO21 and AO22 next to the loads
# by 36 ps. So the patch adds two OR5 cells beside the count logic, and beside the loads
# three OAI21 gates, two for ~allowed and one for the cap gate's output. The inverters ahead
# of the OAI21 gates lie on early paths and are spares.

# Nets of the base
for {set bit 0} {$bit < 10} {incr bit} {
  set count($bit) [eco_net_of "write_peak_count\[$bit\]\$_DFF_P_" D]
}
set allowed_n [eco_net_of {peak_confidence_allowed$_DFF_P_} QN]
set cap_n [eco_net_of [driver_of [eco_net_of {rec_confidence[0]$_DFF_P_} D]] A2]
set count_logic [driver_of $count(0)]

# Any count bit set, beside the count logic
eco_add_cell eco_count_or_low OR5x2_ASAP7_75t_SL $count_logic
eco_add_cell eco_count_or_high OR5x2_ASAP7_75t_SL $count_logic
foreach {pin bit} {A 0 B 1 C 2 D 3 E 4} {
  eco_connect eco_count_or_low $pin $count($bit)
  eco_connect eco_count_or_high $pin $count([expr {$bit + 5}])
}
eco_connect eco_count_or_low Y [eco_new_net eco_count_any_low]
eco_connect eco_count_or_high Y [eco_new_net eco_count_any_high]

# ~allowed, or zero, for every load but the cap gate and the scan chain:
# not (allowed and any count bit). One gate takes the OR2 loads, which lie on the
# worst paths, and another the OR3 loads.
set cap_gate [driver_of $cap_n]
set allowed_loads {}
foreach load [loads_of $allowed_n] {
  lassign $load inst pin
  if {$inst eq $cap_gate || $pin eq "SI"} continue
  lappend allowed_loads $load
}
eco_connect spare_g24_inv A $allowed_n
eco_connect spare_g24_inv Y [eco_new_net eco_allowed]
foreach gate {eco_allowed_gate_or2 eco_allowed_gate_or3} {
  eco_add_cell $gate OAI21x1_ASAP7_75t_SL [lindex $allowed_loads 0 0]
  eco_connect $gate A1 eco_count_any_low
  eco_connect $gate A2 eco_count_any_high
  eco_connect $gate B eco_allowed
  eco_connect $gate Y [eco_new_net ${gate}_n]
}
foreach load $allowed_loads {
  lassign $load inst pin
  set kind [string range [[[eco_inst $inst] getMaster] getName] 0 2]
  if {$kind eq "OR2"} {
    eco_move $inst $pin eco_allowed_gate_or2_n
  } else {
    eco_move $inst $pin eco_allowed_gate_or3_n
  }
}

# the cap gate's output, or zero: not (not cap and any count bit)
set cap_loads [loads_of $cap_n]
eco_add_cell eco_cap_gate OAI21x1_ASAP7_75t_SL [lindex $cap_loads 0 0]
eco_connect spare_g22_inv A $cap_n
eco_connect spare_g22_inv Y [eco_new_net eco_cap]
eco_connect eco_cap_gate A1 eco_count_any_low
eco_connect eco_cap_gate A2 eco_count_any_high
eco_connect eco_cap_gate B eco_cap
eco_connect eco_cap_gate Y [eco_new_net eco_cap_n]
foreach load $cap_loads {
  lassign $load inst pin
  if {[string match eco_* $inst]} continue
  eco_move $inst $pin eco_cap_n
}
