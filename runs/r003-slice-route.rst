R003: slice clock tree, routing and views
=========================================

The slice went from its placed database to GDS at commit db5e4ca (``make slice-final slice-views``, 8 threads;
the whole chain run twice gave byte-identical databases, DEF, LEF and Liberty).

The clock tree uses BUFx12 with M5 wire estimates. The six SRAM clock pins are taken off the register tree before
it is built and hung on the trunk afterwards, one buffer a bank and a BUFx12 beside each SRAM, so the SRAMs see the
clock 30 to 50 ps ahead of the flops at SS. That keeps their 50 ps input hold without hold buffers on the 828 SRAM
inputs. Timing was repaired at both corners after the clock tree with the constraints read again.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (estimated wires)
     - Routed
   * - Setup WNS at SS
     - +25.4 ps
     - +33.8 ps
   * - Hold WNS at FF
     - +9.6 ps
     - +9.0 ps
   * - Standard cells
     - not read
     - 23,626 (3,699 hold buffers)
   * - Utilization
     - not read
     - 54.2%
   * - Overflow / router violations
     - 0 (trial)
     - 0 / 0
   * - Clock skew / port skew / clock slew
     - 19 ps spread
     - 15.2 ps / 9.1 ps / 27.6 ps
   * - SLVT share
     - 6.7%
     - 4.5%
   * - Wire length
     - not read
     - 242,315 um

Most hold buffers sit on the scan inputs, which see the hold uncertainty and the flow's 10 ps hold margin. The
kit ships no layout of the SRAM, so the SRAMs stay black boxes in the GDS and in LVS.

The views for the top are the LEF abstract (pins on the east edge on M4, supply pins on the M6 straps) and one
Liberty model a corner, each written in a session of its own from the constraints without the driving cell. Their
mean clock arrival is 175.4, 130.7 and 105.4 ps at SS, TT and FF.

Not run in this record: the whole sign-off, which needed the design file that came later (see R005).
