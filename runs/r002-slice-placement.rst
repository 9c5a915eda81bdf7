R002: slice floorplan and placement
===================================

The slice went through synthesis, floorplan, grid, scan swap and stitching, and timing-driven placement at
commit 5ea4def (``make slice-place slice-place-report``, 8 threads; placement repeated twice with an
identical database).

The core was sized from 2,782 um2 of cells, 330 um2 of expected scan growth and 8,427 um2 of SRAMs at 52%,
at an aspect ratio of 2: 105.4 x 211.7 um. Utilization read 51.7% at the floorplan and 52.6% after
placement. The SRAMs sit flush with the west edge, bank 0 north and bank 1 south, with 5.4 um pin channels
and no rows inside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS at SS (ideal clock)
     - +35.7 ps / 0
   * - Hold WNS at FF (before the tree)
     - -1.2 ps, into SRAM ``wd_in``
   * - Trial global route
     - 0 overflow, 18.2% of resources used, worst tile 106% between the banks
   * - SLVT share
     - 6.7% (1,313 of 19,673 cells)
   * - Scan chains
     - 4, of 1,131, 1,131, 1,131 and 1,128 flops

The worst paths end in the last stage: ``peak_quad_values`` into ``rec_depth`` (+35.7 ps) and into
``write_confidence`` (+47 ps), through the final peak compare and the depth add. The shift select into the
decay carry comes next (+44 ps). The hold miss into the SRAM write data is expected before the clock tree
and is left to hold repair after it.

Not run here: clock tree, routing, extraction and sign-off.
