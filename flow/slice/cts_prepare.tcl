# Clock wire estimate and SRAM clock pins, before the tree is built

# The tree is routed on M5, whose resistance is well under the platform's
# average clock wire.
set_wire_rc -clock -layer M5

# The SRAM clock pins leave the net while the tree is built, so that the tree
# builder gives them no macro tree of their own. The repair hook hangs them on
# the register tree at a point of our choosing.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
  }
}
