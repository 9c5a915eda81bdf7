R014: the release run, make signoff and make handoff from a fresh clone
=======================================================================

This is the run that signs off release 1.0. A fresh clone of commit 96fe7d1 had ``build/`` linked to an
empty folder under ``/var/cache``, and ran::

    make signoff THREADS=8
    make handoff THREADS=8 HANDOFF_RUN="R014, the release run"

``make signoff`` built both levels from RTL to GDS (the slice in about 2 minutes, the top in about 5),
ran the slice's whole sign-off (6 threads) beside the top's layout, then the top's (11 threads) beside
the own checks (4 threads), and it compared every figure with ``runs/signoff.csv``, whose top rows R012
had renewed. It started at 23:04:52 UTC and ended at 01:28:34 with exit status 0 (2 hours 24
minutes, 1 hour 50 minutes of it in the top's DRC check). ``make handoff`` then took 2 minutes 48
seconds and ended with exit status 0. The first try, R013, had stopped at the slice's mutants check.

Slice::

    PASS  drc          3 of 3 items passed, 1717 s
    PASS  mutants      2 of 2 items passed, 1802 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hacc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  crossings    6 of 6 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 255 s
    PASS  bench        16 of 16 items passed, 327 s
    PASS  coverage     3 of 3 items passed, 349 s
    PASS  electrical   13 of 13 items passed, 398 s
    PASS  slack        36 of 36 items passed, 404 s
    PASS  gatesim      24 of 24 items passed, 746 s
    PASS  power        4 of 4 items passed, 856 s
    PASS  mutants      2 of 2 items passed, 1130 s
    PASS  lvs          7 of 7 items passed, 1822 s
    PASS  ir           3 of 3 items passed, 2049 s
    PASS  routing      6 of 6 items passed, 3678 s
    PASS  drc          3 of 3 items passed, 6586 s
            note: the deck ran on 614 of the die's 3069 windows; --seed draws others
            note: 453553 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_merge_cycles=512 bench_latency_cycles=12 synth_cells=21944 die_area_um2=2.97e+05
      core_area_um2=2.9419e+05 cell_area_um2=8473.4 wire_length_um=1.9815e+06 power_mw=460.44
      period_ns=0.8889 setup_slack_ns=0.038951 hold_slack_ns=0.012399 timed_endpoints=52367
    SIGNOFF PASS hacc_top: 31 passed; not applicable: frozen, antenna, faults

Own checks, all PASS::

    XCHECK PASS: no X on burst_req, pixel_addr, depth_valid, depth_first, shift_ready, hreadyout, hresp or STATUS read data
    SCAN SHIFT PASS: 4 chains, 1403 shift cycles of 5.0 ns
    SCAN SHIFT PASS: 39 chains, 2192 shift cycles of 5.0 ns
    FLAT TIMING PASS
    MACRO IR PASS
    PASS  west channels: gaps 9.98, 9.98, 9.98 um
    VT SHARE PASS: SLVT 12826 of 247979 standard cells, 5.17% against a limit of 25% (taps, fill and decap left out)

Against R010, the last whole sign-off of both levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice R010 (cf8d2e7)
     - Slice R014
     - Top R010 (6439942)
     - Top R014
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks (goals added)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks (goals added)
   * - Setup WNS, func SS / shift SS
     - +33.8 / +2,135.6 ps
     - +33.8 ps / unchanged
     - +34.7 / +679.6 ps
     - +39.0 / +651.9 ps
   * - Hold WNS, FF
     - +9.0 ps
     - +9.0 ps
     - +5.2 ps
     - +12.4 ps
   * - Flat timing, func setup / hold
     - \-
     - \-
     - +28.3 / +9.3 ps (R009)
     - +24.7 / +9.3 ps
   * - Static IR, worst net
     - 0.41%
     - 0.41%
     - VDD 1.60%, VSS 1.18%, VDDA 1.13%
     - VDD 1.60%, VSS 1.18%, VDDA 1.13%
   * - Readout macro IR, own power (VDD / VDDA / VSS)
     - \-
     - \-
     - 1.59% / 0.42% / 0.24% (R009)
     - 1.59% / 0.42% / 0.24%
   * - Cells synthesized / placed
     - 18,215 / 23,626
     - 18,215 / 23,626
     - 21,986 / 53,632
     - 21,944 / 58,971
   * - Power at the workload
     - 49.7 mW
     - 49.7 mW
     - 460.7 mW
     - 460.4 mW
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 99.8% / 99.5%
     - 99.8% / 99.5%
   * - Mutants, all / control
     - 86.7% / 95%
     - 86.7% / 95%
     - 93.3% / 85%
     - 93.3% / 85%
   * - DRC
     - 0 beyond stock
     - 0 beyond stock, 49 of 242 windows
     - 0 beyond stock, 614 windows
     - 0 beyond stock, 614 of 3069 windows
   * - Bench, merge / latency
     - 512 / 12 cycles
     - 512 / 12 cycles
     - 512 / 12 cycles
     - 512 / 12 cycles

The slice's figures equal R010's: its sources did not change, and its layout rebuilt exactly. The top's
changed with the RTL fixes of S18, S19, S26 and S28 and the route ECO (R012), and equal R012's where
R012 measured them.

``make handoff`` gathered 45 files in ``build/handoff`` and wrote ``MANIFEST.txt``::

    HACC hand-off
    commit 96fe7d130c9c8c997f81eda491914a7aaa4b4638 (clean tree)
    run R014, the release run

From its reports, IR by net (``reports/ir_summary.txt``)::

         level   net  supply V  worst mV  worst %  mean mV         at (um)                  instance
      hacc_top   VDD      0.70     11.23    1.604     1.01  (150.3, 967.1)                 u_readout
      hacc_top  VDDA      0.70      7.88    1.126     7.88  (150.3, 963.8)                 u_readout
      hacc_top   VSS      0.00      8.25    1.178     0.70   (57.3, 367.0)        g_slice[2].u_slice
    hacc_slice   VDD      0.70      2.84    0.405     0.32   (64.3, 213.6)  clkbuf_u_bank0_sram01733

     net  sign-off mW  sign-off mV  sign-off %  own mW  own mV  own %  limit %  verdict
     VDD         40.2        11.23       1.604    40.0   11.11  1.587     2.00      met
    VDDA         40.2         7.88       1.126    15.0    2.93  0.418     2.00      met
     VSS         40.2         1.23       0.176    55.0    1.69  0.241     2.00      met

and flat timing by path class, func setup at SS (``reports/flat_func_setup_classes.txt``)::

                 class  endpoints  worst slack  worst endpoint
        inside a slice      76098         28.3  g_slice[0].u_slice/merge_stored_sums[178]$_DFF_P_/D
          top to slice       2622        128.8  g_slice[7].u_slice/s0_fresh[209]$_DFF_P_/D
          slice to top        274        114.8  u_record_spine.g_lane[0].lane_data[11]$_DFF_P_/D
        inside the top      20518        118.2  u_north_sequencer.next_group[8]$_DFFE_PP_/D
     to and from ports        836         24.7  u_south_shadow.g_shadow[0].u_gate.u_cell/ENA
    readout macro pins       2084         38.8  u_north_capture.u_tag_gate.u_cell/ENA

Every figure in the README's targets table was read from this run's reports and logs. The top's
routed DEF is identical (sha1) to the layout of R012, whose picture the README shows.

Not checked: the top's DRC deck ran on the 614 windows that the sign-off command samples, about a fifth
of the die; the slice's on 49 of its 242 windows. The readout macro and the SRAMs are the stand-in and
kit views, so the figures at their pins are estimates.
