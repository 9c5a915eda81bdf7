# Placed block as a netlist for the equivalence check

# Tap cells have no pins and no Liberty view in the check, which guesses nothing
# away, so they are left out here.
read_db $::env(LAYOUT_IN)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_*} $::env(NETLIST_OUT)
