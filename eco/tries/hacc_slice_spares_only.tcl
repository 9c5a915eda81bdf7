# Release 1.2 patch of the slice, first try: spare cells only (metal-only)
#
# Kept to repeat the try: make slice-eco SLICE_ECO_PATCH=eco/tries/hacc_slice_spares_only.tcl SLICE_ECO_PLACEMENT=0
# Its final report missed setup by 237 ps on the stored and record confidence registers.

# Nets of the base
for {set bit 0} {$bit < 10} {incr bit} {
  set count($bit) [eco_net_of "write_peak_count\[$bit\]\$_DFF_P_" D]
}
set allowed_n [eco_net_of {peak_confidence_allowed$_DFF_P_} QN]
set cap_n [eco_net_of [driver_of [eco_net_of {rec_confidence[0]$_DFF_P_} D]] A2]

# Zero test of the count, NOR2 and NAND2 levels
eco_connect spare_g19_nor2 A $count(0)
eco_connect spare_g19_nor2 B $count(9)
eco_connect spare_g19_nor2 Y [eco_new_net eco_count_zero_09]

eco_connect spare_g13_nor2 A $count(1)
eco_connect spare_g13_nor2 B $count(2)
eco_connect spare_g13_nor2 Y [eco_new_net eco_count_zero_12]

eco_connect spare_g18_nor2 A $count(3)
eco_connect spare_g18_nor2 B $count(4)
eco_connect spare_g18_nor2 Y [eco_new_net eco_count_zero_34]

eco_connect spare_g20_nor2 A $count(5)
eco_connect spare_g20_nor2 B $count(6)
eco_connect spare_g20_nor2 Y [eco_new_net eco_count_zero_56]

eco_connect spare_g12_nor2 A $count(7)
eco_connect spare_g12_nor2 B $count(8)
eco_connect spare_g12_nor2 Y [eco_new_net eco_count_zero_78]

eco_connect spare_g19_nand2 A eco_count_zero_12
eco_connect spare_g19_nand2 B eco_count_zero_34
eco_connect spare_g19_nand2 Y [eco_new_net eco_count_any_14]

eco_connect spare_g18_nand2 A eco_count_zero_56
eco_connect spare_g18_nand2 B eco_count_zero_78
eco_connect spare_g18_nand2 Y [eco_new_net eco_count_any_58]

eco_connect spare_g22_nor2 A eco_count_any_14
eco_connect spare_g22_nor2 B eco_count_any_58
eco_connect spare_g22_nor2 Y [eco_new_net eco_count_zero_18]

# ~allowed, or zero, for every load but the cap gate and the scan chain
eco_connect spare_g24_ao21 A1 eco_count_zero_09
eco_connect spare_g24_ao21 A2 eco_count_zero_18
eco_connect spare_g24_ao21 B $allowed_n
eco_connect spare_g24_ao21 Y [eco_new_net eco_allowed_n]
set cap_gate [driver_of $cap_n]
foreach load [loads_of $allowed_n] {
  lassign $load inst pin
  if {$inst eq $cap_gate || $pin eq "SI" || [string match spare_* $inst]} continue
  eco_move $inst $pin eco_allowed_n
}

# the cap gate's output, or zero
eco_connect spare_g24_ao22 A1 eco_count_zero_09
eco_connect spare_g24_ao22 A2 eco_count_zero_18
eco_connect spare_g24_ao22 B1 $cap_n
eco_connect spare_g24_ao22 B2 $cap_n
eco_connect spare_g24_ao22 Y [eco_new_net eco_cap_n]
foreach load [loads_of $cap_n] {
  lassign $load inst pin
  if {[string match spare_* $inst]} continue
  eco_move $inst $pin eco_cap_n
}
