R025: release 1.2's layouts timed at 833.3 ps
=============================================

Before any change for the 1.2 GHz grade we timed release 1.2's layouts at its period. The layouts
were rebuilt from e29fd2c (``make slice-eco slice-eco-views top-eco THREADS=8``, 4 min 43 s), and
their final DEFs equal R024's by SHA-256 (slice 90b535a4…, top 791fded5…). Each level was timed by
``signoff run --only slack -j 4`` with a copy of its 1.2 GHz configuration whose files name release
1.2's netlists, DEFs, GDS and slice views. The flat check ran with the top's 1.2 GHz SDCs
(``make flat-timing FLAT_GRADE=1200``), once with the layout flow's parasitics, as in R024, and once
with each level's parasitics from the sign-off runs, a file per corner. The slice SDC at 833.3 ps
used budgets scaled from the 888.9 ps ones by the ratio of the periods, so the slice's own port
figures below are indicative only. Nothing else was changed.

Each level alone
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Endpoints missing
     - TNS (ps)
     - Hold WNS (ps)
     - Worst path
   * - slice
     - -22.9
     - 50 of 14,373
     - -361.3
     - +9.8
     - peak_quad_values[22] to write_confidence[3]
   * - top
     - -5.7
     - 4 of 25,864
     - -16.1
     - +12.9
     - u_readout/readout_valid to the capture gate of lane 0 (ENA)

The top also fails ``min_period`` at every slice clock pin by 42.4 ps. That is the minimum period in
the slice view written from the 888.9 ps layout, so it follows the slice's own setup figure.

Flat, by path class
-------------------

Setup at SS in functional mode. Every endpoint counts once, in the class of its worst path
(``scripts/timing_classes.py`` on the flat run's endpoint list). The columns give the endpoints of the
class, those that miss, their WNS and TNS with the sign-off parasitics, and the WNS and count with
the flow's parasitics.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Missing
     - WNS (ps)
     - TNS (ps)
     - Flow parasitics: WNS (missing)
   * - crossings
     - 52
     - 0
     - +595.8
     - 0.0
     - +594.1 (0)
   * - readout macro pins
     - 2084
     - 4
     - -5.8
     - -16.6
     - -7.0 (5)
   * - ports
     - 836
     - 7
     - -2.5
     - -7.1
     - -6.0 (19)
   * - clock gate enables
     - 92
     - 0
     - +149.1
     - 0.0
     - +165.7 (0)
   * - SRAM write
     - 6352
     - 0
     - +273.9
     - 0.0
     - +262.0 (0)
   * - slice e3, input register S0
     - 2440
     - 0
     - +520.1
     - 0.0
     - +515.8 (0)
   * - slice e4, fresh sums
     - 7472
     - 16
     - -10.9
     - -141.6
     - -19.0 (24)
   * - slice e5, history register H1
     - 10896
     - 0
     - +7.5
     - 0.0
     - -1.2 (8)
   * - slice e6, shifted history H2
     - 15888
     - 0
     - +1.7
     - 0.0
     - -4.0 (40)
   * - slice e7, merged bins
     - 13152
     - 16
     - -10.8
     - -151.9
     - -17.6 (32)
   * - slice e8, occlusion and selection
     - 5904
     - 194
     - -5.3
     - -461.2
     - -14.5 (634)
   * - slice e9, peak first half
     - 7456
     - 0
     - +47.9
     - 0.0
     - +41.2 (0)
   * - slice e10, write word and record
     - 6256
     - 168
     - -28.4
     - -2869.3
     - -42.3 (176)
   * - slice, other
     - 213
     - 0
     - +416.7
     - 0.0
     - +409.1 (0)
   * - spine (T1, T2, top to slice)
     - 9159
     - 0
     - +59.6
     - 0.0
     - +84.6 (0)
   * - record spine (slice to top)
     - 536
     - 0
     - +192.8
     - 0.0
     - +197.4 (0)
   * - inside the top, other
     - 13644
     - 0
     - +48.0
     - 0.0
     - +40.3 (0)

No H1 endpoint has its worst path from an SRAM. The worst path to H1 starts at the bank select
(+191.8 ps), so the SRAM read paths have at least that much. Hold at FF is +10.1 ps flat with the
sign-off parasitics (+8.2 ps with the flow's), the same as at 888.9 ps, because no hold check depends
on the period.

Flat timing with the flow's parasitics read 42.3 ps of miss against 28.4 ps with the sign-off
parasitics. The flow writes one SPEF and the flat check used it at both corners, while sign-off
extracts each corner. From here on the flat check reads the sign-off run's parasitics of each corner,
as the sign-off command's notes on levels advise. The slice alone still reads about 5 ps better than
flat, because the top's clock reaches the slices with a slower slew than the slice SDC's driving cell.

Causes
------

- Slice e10 (write_confidence, rec_confidence, rec_depth). The release 1.2 zero test ORs the peak
  count after the final comparison of the peak finder, and the confidence gate follows it. At
  888.9 ps this path set the slice's WNS (+32.7 ps); at 833.3 ps it misses by 22.9 ps alone. The
  depth adder behind the same comparison misses by less.
- Readout macro pins. readout_valid drives the enables of the nine capture clock gates. Each gate's
  clock pin arrives about 100 ps before the macro's clock pin (net of common-path credit), since the
  gate sits ahead of its 256-register subtree, and the gate's setup is 55.6 ps. The data pins into
  T1 and the request pins to the macro keep over 75 ps.
- Ports. depth_ready reaches the depth FIFO's write pointer through two hold buffers (88 ps) that
  the hold repair put on the shared input net, and an x1 inverter that drives 18 loads.
- Slice e4, e7 and e8 (fresh sums, stored sums, selection). These miss by 5 to 11 ps flat and pass
  alone. The layout was repaired against 888.9 ps, so nothing pushed them further.
- The spine, record spine, crossings, clock gate enables other than the capture gates, and the SRAM
  paths keep 48 ps or more.

The RTL changes of release 1.3 and the new layouts follow from this table.
