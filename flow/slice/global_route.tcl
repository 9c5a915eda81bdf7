# Global route settings

# The SRAM clock wires run up to 47 um from their buffers to the pins along
# the top of bank 0. At double width and spacing their slew at the pins stays
# well inside the clock pin limit.
create_ndr -name sram_clock -width {M4:M6 *2} -spacing {M4:M6 *2}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_u_bank* [$inst getName]] || [string match clkbuf_sram_bank* [$inst getName]]} {
    assign_ndr -ndr sram_clock -net [[[$inst findITerm Y] getNet] getName]
  }
}
