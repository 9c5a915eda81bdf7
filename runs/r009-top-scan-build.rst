R009: scanned top built by make, before and after the review fixes
====================================================================

The top with full scan had only been routed in a separate build. Here ``make top-final top-bumps
THREADS=8`` built it in an empty build folder from the committed files, first at commit f40df93 and
then at cf8d2e7, which holds the RTL fixes of review rows S11 to S13. Each build took 13 minutes from
synthesis to the merged GDS. At f40df93 the flow's final report equalled the earlier separate build
line for line, so the committed flow reproduces it.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report, SS setup, FF hold)
     - f40df93
     - cf8d2e7
   * - Setup WNS
     - +31.9 ps
     - +32.5 ps
   * - Hold WNS
     - +9.2 ps
     - +9.5 ps
   * - Cell area with slices and macro, utilization
     - 197,041 um2, 67%
     - 196,939 um2, 67%
   * - Router violations
     - 0
     - 0

The project's own checks ran on both routed tops (``make flat-timing``, ``make scan-shift
LEVEL=hacc_top`` with the slice's routed netlist, ``scripts/top_check_floorplan.py`` and ``make
vt-share``):

.. list-table::
   :header-rows: 1

   * - Check
     - f40df93
     - cf8d2e7
   * - Flat timing, func SS setup WNS
     - +14.8 ps
     - +28.3 ps
   * - Flat timing, worst hold (func FF)
     - +4.9 ps
     - +9.3 ps
   * - Flat timing, shift mode
     - setup +625.6 ps, hold +4.9 ps
     - setup +676.2 ps, hold +9.3 ps
   * - Scan shift
     - 39 chains pass
     - 39 chains pass, 2,192 shift cycles
   * - Floorplan rules
     - 19 of 19
     - 19 of 19
   * - SLVT share (cells of both levels)
     - 5.21%
     - 5.21%

The shift-mode hold miss of the earlier flat timing run (-41.4 ps at the reset synchronizers) is gone.
The worst top-to-slice hold path at FF is now a scan input into a slice chain (+19.3 ps at cf8d2e7)
and the worst slice-to-top hold path a slice record bit into the record spine (+35.8 ps).

The readout macro's own IR check, moved to OpenROAD's grid analysis for this run (see R008), read
0.29% on VDD at 40 mW and 0.42% on VDDA at 15 mW, but 2.09% on VSS at 55 mW, the return of both
supplies, against 2.0%. Sign-off's IR check draws 40.3 mW from VSS, so only the own check sees this.

The cause is the M8 path inside the macro's pin stripes. The analysis draws each stripe's current at
its middle, which lies on the spine's centre line under a VDD strap, while the nearest VSS straps were
6 um away on either side. At 0.4 ohm a square that is about 0.6 ohm for the 20 mA of each VSS stripe.
Swapping the VDD and VSS bumps over the macro changed the VSS figure only to 2.04%, so the grid was
changed instead: commit 04be8e6 puts a VSS strap on the centre line (R010).
