R018 to R021: the release runs of release 1.1
==============================================

Release 1.1 is signed off by R021. Each try made, in a fresh clone of main with ``build/`` linked to
an empty folder under ``/var/cache`` and nothing else carried over::

    make signoff RELEASE=1 THREADS=8
    make handoff THREADS=8 HANDOFF_RUN="R021, the release run"

``RELEASE=1`` gives the sign-off command ``--release`` at both levels, under which nothing may stay
open, and each level's figures were compared with ``runs/signoff.csv`` as R017 had renewed it,
without ``--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Outcome
   * - R018
     - ddf2777
     - Interrupted: the machine was shut down while ``make signoff`` ran, and its build folder was
       lost. No verdict.
   * - R019
     - 833c593
     - ``make signoff`` ended with exit status 0 after 54 minutes 15 seconds, with SIGNOFF PASS at
       both levels (29 checks at the slice, 31 at the top) and every own check passing. The machine was
       shut down again before ``make handoff`` ran, and the build folder and the log were lost with
       it; the summary lines had been read from the log before that. No hand-off.
   * - R020
     - 833c593
     - ``make signoff`` ended with exit status 0 after 54 minutes 7 seconds, with the same verdicts and
       figures as R019, and every own check passing. ``make handoff`` failed at its manifest: ``HANDOFF MANIFEST FAIL: no use known
       for hacc_slice/hacc_slice_ff_budget.lib, hacc_slice/hacc_slice_ss_budget.lib``. The budget views
       had been added to the hand-off without a line in the manifest's list of uses. Commit f8105e4
       adds it; the manifest then passed on R020's hand-off folder.
   * - R021
     - f8105e4
     - The release run: both commands ended with exit status 0. Below.

R021
----

A fresh clone of f8105e4 (the release commit) started at 16:22:34 UTC and ``make signoff`` ended at
17:23:42 with exit status 0 (1 hour 1 minute 8 seconds, peak memory 17.8 GB). It built both levels
from RTL to GDS, ran the slice's whole sign-off beside the top's layout and the top's beside the own checks.
``make handoff`` then took 1 minute 15 seconds and ended with exit status 0.

Slice::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 271 s
    PASS  coverage     3 of 3 items passed, 382 s
    PASS  ir           2 of 2 items passed, 708 s
    PASS  drc          3 of 3 items passed, 738 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 49 of the die's 242 windows; --seed draws others
            note: 21774 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 794 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_merge_cycles=512 bench_latency_cycles=12 synth_cells=18244 die_area_um2=22756
      core_area_um2=22301 cell_area_um2=3715.1 wire_length_um=2.5394e+05 power_mw=49.915
      period_ns=0.8889 setup_slack_ns=0.044765 hold_slack_ns=0.009782 timed_endpoints=28824 exceptions=0
      excepted_endpoints=0
    SIGNOFF PASS hacc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  slack        36 of 36 items passed, 205 s
    PASS  coverage     3 of 3 items passed, 339 s
    PASS  lvs          7 of 7 items passed, 795 s
    PASS  mutants      2 of 2 items passed, 812 s
    PASS  ir           3 of 3 items passed, 1013 s
    PASS  routing      6 of 6 items passed, 1478 s
    PASS  drc          3 of 3 items passed, 2792 s
            note: black boxes with no layout, taken as their LEF pins: zone_readout
            note: the deck ran on 614 of the die's 3069 windows; --seed draws others
            note: 452983 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_merge_cycles=512 bench_latency_cycles=12 synth_cells=21952 die_area_um2=2.97e+05
      core_area_um2=2.9419e+05 cell_area_um2=8066 wire_length_um=1.9887e+06 power_mw=463.29
      period_ns=0.8889 setup_slack_ns=0.049933 hold_slack_ns=0.012905 timed_endpoints=52367
      exceptions=16 excepted_endpoints=290 max_delays_ns=0.8889
    SIGNOFF PASS hacc_top: 31 passed; not applicable: frozen, antenna, faults

The own checks (``build/own-checks.log``) ran eight targets, and every one passed: the X check, scan
shift at both levels, flat timing, the readout macro's IR, both floorplan checks (the top's ends
``19 passed, 0 failed``) and the SLVT share. Lines from it::

    XCHECK PASS: no X on burst_req, pixel_addr, depth_valid, depth_first, shift_ready, hreadyout, hresp or STATUS read data
    SCAN SHIFT PASS: 4 chains, 1403 shift cycles of 5.0 ns
    SCAN SHIFT PASS: 39 chains, 2192 shift cycles of 5.0 ns
    FLAT TIMING PASS
    MACRO IR PASS
    PASS  utilization: 52.8% of a 105.354 x 211.680 um core (target 52% +- 2)
    PASS  full scan: 4521 scan flops, 0 plain flops, 32 spare flops left out
    all checks passed
    PASS  west channels: gaps 9.98, 9.98, 9.98 um
    PASS  spine: 80.69 um between the columns
    19 passed, 0 failed
    VT SHARE PASS: SLVT 1163 of 24990 standard cells, 4.65% against a limit of 25% (taps, fill and decap left out)
    VT SHARE PASS: SLVT 17393 of 251948 standard cells, 6.90% against a limit of 25% (taps, fill and decap left out)

``make handoff`` gathered 47 files in ``build/handoff`` and wrote ``MANIFEST.txt``::

    HACC hand-off
    commit f8105e45191d496290b627e7000320efb3608fd7 (clean tree)
    run R021, the release run

Against R014, the release run of release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice R014 (96fe7d1)
     - Slice R021
     - Top R014 (96fe7d1)
     - Top R021
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks, release bars
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks, release bars
   * - Setup WNS, func SS / shift SS
     - +33.8 / +2,135.6 ps
     - +44.8 / +712.4 ps
     - +39.0 / +651.9 ps
     - +49.9 / +652.3 ps
   * - Hold WNS, FF
     - +9.0 ps
     - +9.8 ps
     - +12.4 ps
     - +12.9 ps
   * - Flat timing, func setup / hold
     - \-
     - \-
     - +24.7 / +9.3 ps
     - +31.0 / +12.0 ps
   * - Flat timing, shift setup / hold
     - \-
     - \-
     - not in the R014 record
     - +649.7 / +12.0 ps
   * - Least slice budget margin, top side / slice side
     - \-
     - \-
     - -662.1 / +7.6 ps
     - +18.4 / +6.9 ps
   * - Static IR, worst net
     - 0.41%
     - VDD 0.41%, VSS 0.37%
     - VDD 1.60%, VSS 1.18%, VDDA 1.13%
     - VDD 1.60%, VSS 1.18%, VDDA 1.13%
   * - Readout macro IR, own power (VDD / VDDA / VSS)
     - \-
     - \-
     - 1.59% / 0.42% / 0.24%
     - 1.59% / 0.42% / 0.24%
   * - Cells synthesized / placed / spare
     - 18,215 / 23,626 / 0
     - 18,244 / 24,670 / 320
     - 21,944 / 58,971 / 0
     - 21,952 / 51,228 / 800
   * - Standard cell area
     - 3,595.6 um2
     - 3,715.1 um2
     - 8,473.4 um2
     - 8,066.0 um2
   * - Power at the workload
     - 49.7 mW
     - 49.9 mW
     - 460.4 mW
     - 463.3 mW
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
     - 0 beyond stock, 49 of 242 windows
     - 0 beyond stock, 49 of 242 windows
     - 0 beyond stock, 614 of 3069 windows
     - 0 beyond stock, 614 of 3069 windows
   * - Bench, merge / latency
     - 512 / 12 cycles
     - 512 / 12 cycles
     - 512 / 12 cycles
     - 512 / 12 cycles

Every R014 margin is kept: none of the slice, top or flat setup and hold figures fell. The slice's
shift-mode setup fell from +2,135.6 to +712.4 ps because its shift SDC now holds the scan ports to the
budgets that the top meets (the specification's Slice port budgets); it is not one of the margins
above and stays positive. The figures equal those of R017 where R017 measured them, and those of R020 throughout: both
runs' routed DEFs at both levels, sign-off figures and hand-off reports are identical, except the
run times.

The slice port budget table (``reports/hacc_slice_budgets.rst``) has no negative margin on either
side in any group, mode or corner, and is the table in the integration notes. Its least margins by
mode and check, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Least top margin
     - Least slice margin
   * - func, setup at SS
     - 116.4 (``in_valid``, ``in_group``)
     - 46.3 (``in_fresh``)
   * - func, hold at FF
     - 18.4 (``scan_en``, ``scan_in``)
     - 6.9 (``scan_en``, ``scan_in``)
   * - shift, setup at SS
     - 648.3 (``scan_en``, ``scan_in``)
     - 837.5 (``scan_out``)
   * - shift, hold at FF
     - 18.4 (``scan_en``, ``scan_in``)
     - 6.9 (``scan_en``, ``scan_in``)

Flat timing by path class, func setup at SS (``reports/flat_func_setup_classes.txt``)::

                 class  endpoints  worst slack  worst endpoint
        inside a slice      76087         31.0  g_slice[0].u_slice/write_confidence[6]$_DFF_P_/D
        slice to slice          0            -  -
          top to slice       2633        218.0  g_slice[6].u_slice/s0_fresh[238]$_DFF_P_/D
          slice to top        273        281.2  u_record_spine.g_lane[7].lane_data[15]$_DFF_P_/D
        inside the top      20519         95.9  u_north_sequencer.credits[4]$_DFF_P_/D
     to and from ports        836         47.7  u_south_fifo.write_pointer[17]$_DFFE_PP_/D
    readout macro pins       2084         48.6  u_north_capture.g_lane[0].u_gate.u_cell/ENA

and func hold at FF (``reports/flat_func_hold_classes.txt``)::

                 class  endpoints  worst slack  worst endpoint
        inside a slice      76240         12.0  g_slice[0].u_slice/peak_bins[142]$_DFF_P_/SI
        slice to slice          0            -  -
          top to slice       2480         58.2  g_slice[0].u_slice/s0_fresh[238]$_DFF_P_/D
          slice to top        266         73.1  u_record_spine.g_lane[6].lane_data[19]$_DFF_P_/D
        inside the top      20529         15.0  u_mid_spine.g_lane[7].lane_data[35]$_DFF_P_/SI
     to and from ports        874         14.9  u_south_regs.ctrl_frame[3]$_DFFE_PP_/D
    readout macro pins       2067         16.2  u_readout/pixel_addr[1]

Not checked: the top's DRC deck ran on the 614 windows that the sign-off command samples, about a
fifth of the die; the slice's on 49 of its 242 windows. The readout macro and the SRAMs are the
stand-in and kit views, so the figures at their pins are estimates. The mutants that survive are
listed in the README.
