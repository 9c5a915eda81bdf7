# Netlist and parasitics of a top layout that has no final SPEF yet

set kit $::env(FLOW_HOME)/platforms/asap7
read_db $::env(FLAT_LAYOUT)
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(FLAT_NETLIST_OUT)

# Routed wires are extracted with the kit's rules. A placed or clock-tree layout has no
# wires yet, so its parasitics are estimated from placement with the kit's wire values.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $::env(FLAT_SPEF_OUT)
    set origin "extracted from the routed wires"
} else {
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
        }
        read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    read_liberty $kit/lib/NLDM/fakeram_256x128.lib
    foreach lib $::env(FLAT_BLOCK_LIBS) {
        read_liberty $lib
    }
    source $kit/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF_OUT)
    set origin "estimated from the placement"
}
puts "parasitics of [file tail $::env(FLAT_LAYOUT)]: $origin"
