R027 and R028: the layouts of release 1.3
=========================================

R027 laid both levels out again with the changes that R026's readings asked for (commit 7827d8f): the
route stage's hold ECO at 16 ps in the slice and 22 ps at the top, output ports skipped by it, the
slice's 1.2 GHz budgets split evenly between the sides, and 10 ps (8 ps) of the minimum budget at the
record and scan outputs (scan inputs) given to the slice. The first try stopped in the top's route
stage: with a 22 ps margin the hold ECO reached output ports, which have no cell to put a delay
ahead of ("invalid command name NULL"). The ECO skips them since.

The slice came out at +27.3 ps setup and +13.7 ps hold at 833.3 ps (sign-off's slack check), with
1,128 delay cells from the route ECO. The top read +9.3 ps setup and +1.3 ps hold: the readout
macro's request pins (burst_req, pixel_addr) lost hold because the route ECO leaves endpoints with
under 100 ps of setup alone, and these keep about 75 ps. R028 (commit 8419aa9) lowers that guard to
40 ps at the top alone and lays out the top again (3 min 59 s). The slice is unchanged by it.

Figures of R028 (slack check of each configuration, ``-j 3`` to ``-j 5``, and the flat check on
those runs' parasitics of each corner), in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at 833.3 ps
     - Setup at 888.9 ps
     - Hold (both grades)
     - Release 1.2 (R024): setup at 888.9 ps, hold
   * - slice
     - +27.3
     - +82.9
     - +13.7
     - +32.7, +9.8
   * - top
     - +7.5
     - +63.1
     - +13.5
     - +49.9, +12.9
   * - flat
     - +4.5
     - +60.1
     - +13.6
     - +13.3, +8.2 (R024's flat used the flow's parasitics)

The top's worst setup path at 833.3 ps runs from the sequencer's burst_req register to the readout
macro's capture (580 ps setup in the macro's views), which now carries a hold delay cell. The flat
worst is depth_ready into the depth FIFO. Both hold figures are above release 1.2's at every level.
The final DEFs have SHA-256 e97ad9bb… (slice) and 0e1146f4… (top).

Flat timing by path class, setup at SS in functional mode. Release 1.2's columns are R024's layouts
(as rebuilt in R025) with the sign-off parasitics. Each cell gives the class's WNS, and the count and
TNS of misses where there are any.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 at 888.9 ps
     - Release 1.2 at 833.3 ps (R025)
     - Release 1.3 at 888.9 ps
     - Release 1.3 at 833.3 ps
   * - crossings
     - +651.4
     - +595.8
     - +626.9
     - +571.3
   * - readout macro pins
     - +49.8
     - -5.8 (4 missing, TNS -16.6)
     - +74.4
     - +18.8
   * - ports
     - +53.1
     - -2.5 (7 missing, TNS -7.1)
     - +60.1
     - +4.5
   * - clock gate enables
     - +204.7
     - +149.1
     - +221.2
     - +165.6
   * - SRAM write
     - +329.5
     - +273.9
     - +383.4
     - +327.8
   * - slice e3, input register S0
     - +575.7
     - +520.1
     - +616.8
     - +561.2
   * - slice e4, fresh sums
     - +44.7
     - -10.9 (16 missing, TNS -141.6)
     - +96.7
     - +41.1
   * - slice e5, history register H1
     - +63.1
     - +7.5
     - +139.4
     - +83.8
   * - slice e6, shifted history H2
     - +57.3
     - +1.7
     - +82.4
     - +26.8
   * - slice e7, merged bins
     - +44.8
     - -10.8 (16 missing, TNS -151.9)
     - +89.5
     - +33.9
   * - slice e8, occlusion and selection
     - +50.3
     - -5.3 (194 missing, TNS -461.2)
     - +88.7
     - +33.1
   * - slice e9, peak first half
     - +103.5
     - +47.9
     - +135.9
     - +80.3
   * - slice e10, write word and record
     - +27.2
     - -28.4 (168 missing, TNS -2869.3)
     - +102.4
     - +46.8
   * - slice, other
     - +472.3
     - +416.7
     - +561.2
     - +505.6
   * - spine (T1, T2, top to slice)
     - +115.2
     - +59.6
     - +139.6
     - +84.0
   * - record spine (slice to top)
     - +248.4
     - +192.8
     - +253.2
     - +197.6
   * - inside the top, other
     - +103.6
     - +48.0
     - +170.3
     - +114.7

Hold at FF is not period-dependent: +10.1 ps flat on release 1.2's layouts with the sign-off parasitics, +13.6 ps on release 1.3's.
