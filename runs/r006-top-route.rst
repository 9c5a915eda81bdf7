R006: top clock tree, routing and own checks
============================================

The top went from placement to a merged GDS at commit 54e5daa (``make top-final``, 8 threads, about five
minutes from placement to GDS).

The placed top of this build read +100.4 ps of setup WNS at SS with estimated wires and an ideal clock, and
-80.9 ps on a trial global route before the tree (``report_place.tcl`` on its ``3_place.odb``); hold read
+11.9 ps, and the design area was 194,734 um2, 66% of the core with the slices and the macro.

The tree builder, unbounded, gave 340 ps of skew; it is now bounded to 30 ps and routes the tree on M5 to M7,
which cut the latency by about 100 ps. It balanced the slices against the latest register of their views, so a
BUFx4 on each slice clock pin brings all eight within 15 ps of the top's mean register arrival less the slices'
175 ps. ``scan_en`` is held by case analysis and was left weak by repair (21% over the slew limit); its cells are
now sized up and kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS at SS (sign-off's slack check, extracted)
     - +53.3 ps, TNS 0
   * - Hold WNS at FF (sign-off's slack check)
     - +8.0 ps
   * - Cells (no taps or fill)
     - 43,402 (1,612 hold buffers, 706 clock buffers)
   * - Clock latency / tree skew
     - 507 to 726 ps / about 24 ps
   * - Global-route overflow
     - 5 edges one track over, with free tracks left
   * - Router violations (the router's own check)
     - 0

Flat timing across both levels (``make flat-timing`` on the routed top of 13:02 and the routed slice) first failed
shift-mode hold at the two reset synchronizers, by -41.4 ps at FF, because hold repair runs on the functional
constraints only. Delay buffers ahead of the ``hresetn`` synchronizer and placing the ``rst_n`` synchronizer's first
stage mid-spine cleared both. On that run the functional mode had setup +28.3 ps at SS and hold +9.3 ps at FF,
both inside a slice, and the worst boundary path had +91.0 ps (slice to top) at SS. Flat timing has not been run
again on the final top.

The own macro IR check (``make macro-ir``, same database) read 0.68% on VDD at 40 mW, 0.29% on VDDA at 15 mW and
1.02% on VSS at 55 mW at the macro's pins, against 2%.

Sign-off's routing check, run on its own on this layout, had found 166 markers (end-of-line keep-out on M2 to M6,
minimum width on M5 and spacing) when it was stopped after 27 minutes, while the router's own check reads 0. The
one traced marker is a 24 x 13 nm router patch on M5 near a slice's ``rec_data[15]`` pin. The checker was
still re-checking those tiles in smaller ones when it was stopped; in the whole run (R007) the routing check
passed.

The top's own flops are not scan flops yet: the swap and stitch of the slice flow are not in the top flow.
