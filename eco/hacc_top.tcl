# Release 1.2 patch of the top: the ID register's revision field reads 0x02
#
# The read data mux holds the ID value as constants, so the patch works on the output
# side of the mux. The ID select (the net that drives the ID-only bits 16, 22, 27 and 30)
# clears bit 0 by an XOR, since bit 0 of the old value is 1 whenever ID is selected, and
# sets bit 1 by an OR.

set id_select [eco_net_of output427 A]
set bit0 [eco_net_of output415 A]
set bit1 [eco_net_of output423 A]

# bit 0, XOR with the ID select
eco_connect spare_g5_xor2 A $bit0
eco_connect spare_g5_xor2 B $id_select
eco_connect spare_g5_xor2 Y [eco_new_net eco_hrdata_0]
eco_move output415 A eco_hrdata_0

# bit 1, OR with the ID select
eco_connect spare_g12_ao22 A1 $id_select
eco_connect spare_g12_ao22 A2 $id_select
eco_connect spare_g12_ao22 B1 $bit1
eco_connect spare_g12_ao22 B2 $bit1
eco_connect spare_g12_ao22 Y [eco_new_net eco_hrdata_1]
eco_move output423 A eco_hrdata_1
