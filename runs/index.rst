Runs
====

One row a run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and at
the fast corner for hold, with 25 ps setup and 8 ps hold uncertainty and 5% derates. Placed figures use
estimated wires and an ideal clock. A record of each run is linked from the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `R001 <r001-first-synthesis.rst>`_
     - 6afc104
     - slice
     - synthesis (SS, estimate)
     - met
     - 0
     - not run
     - not run
     - not run
     - 19,564
     - 10,871 (SRAMs 8,256)
   * - `R001 <r001-first-synthesis.rst>`_
     - a3f56d1
     - top, own logic
     - synthesis (SS, estimate)
     - -6
     - not read
     - not run
     - not run
     - not run
     - 20,408
     - 10,111
   * - `R002 <r002-slice-placement.rst>`_
     - 5ea4def
     - slice
     - global and detailed placement
     - +35.7
     - 0
     - -1.2 (before the tree)
     - 0 (trial global route)
     - not run
     - 19,673 placed (18,215 synthesized)
     - 11,038 (SRAMs 8,256)
   * - `R003 <r003-slice-route.rst>`_
     - db5e4ca
     - slice
     - routed, GDS, views
     - +33.8
     - 0
     - +9.0
     - 0
     - 0 router violations
     - 23,626
     - 3,596 cells in a 22,301 core
   * - `R004 <r004-top-placement.rst>`_
     - 0351e68
     - top
     - placement, before the RTL restructure
     - -360
     - -15,900
     - +39.5
     - 7 edges (trial)
     - not run
     - 38,224
     - not read
   * - `R005 <r005-slice-signoff.rst>`_
     - c6f65f6
     - slice
     - whole sign-off
     - +33.8
     - 0
     - +9.0
     - 0
     - drc passed
     - 18,215 synthesized
     - 3,596 cells in a 22,301 core
   * - `R006 <r006-top-route.rst>`_
     - 54e5daa
     - top
     - routed, GDS
     - +53.3
     - 0
     - +8.0
     - 5 edges, 1 track over
     - 0 by the router, 166+ sign-off markers
     - 43,402
     - not read
   * - `R007 <r007-top-signoff.rst>`_
     - 54e5daa
     - top
     - whole sign-off (DRC not read)
     - +53.3
     - 0
     - +8.0
     - 5 edges, 1 track over
     - not read
     - 43,402
     - not read

   * - `R008 <r008-top-ir-bumps.rst>`_
     - 3758c87
     - top
     - IR estimate of the routed top of R006 with three bump maps
     - +53.3
     - 0
     - +8.0
     - 5 edges, 1 track over
     - not run
     - 43,402
     - not read
   * - `R009 <r009-top-scan-build.rst>`_
     - f40df93
     - top with scan
     - routed, GDS, own checks
     - +31.9 (flat +14.8)
     - 0
     - +9.2 (flat +4.9)
     - not read
     - 0 router violations
     - not read
     - 197,041 with slices and macro
   * - `R009 <r009-top-scan-build.rst>`_
     - cf8d2e7
     - top with scan, review fixes
     - routed, GDS, own checks
     - +32.5 (flat +28.3)
     - 0
     - +9.5 (flat +9.3)
     - not read
     - 0 router violations
     - not read
     - 196,939 with slices and macro
   * - `R010 <r010-signoff-both-levels.rst>`_
     - cf8d2e7
     - slice
     - whole sign-off, SIGNOFF PASS
     - +33.8
     - 0
     - +9.0
     - 0
     - drc passed
     - 18,215 synthesized, 23,626 routed
     - 3,596 cells in a 22,301 core
   * - `R010 <r010-signoff-both-levels.rst>`_
     - 6439942
     - top
     - whole sign-off, SIGNOFF PASS
     - +34.7
     - 0
     - +5.2
     - not read
     - drc passed
     - 21,986 synthesized, 53,632 placed
     - 196,939 with slices and macro
   * - `R011 <r011-macro-accept.rst>`_
     - e0aa0df
     - readout macro views
     - acceptance of the views against the drop-in contract, PASS on the stand-in
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `R012 <r012-rtl-fixes-route-eco.rst>`_
     - e4057b0
     - top
     - routed, GDS, with the route ECO; slack, electrical, placement, routing and power checks
     - +39.0 (flat +24.7)
     - 0
     - +12.4 (flat +9.3)
     - not read
     - 0 router violations
     - 21,944 synthesized, 58,971 placed
     - 197,325 with slices and macro
   * - `R013 <r013-release-run-slice-mutants.rst>`_
     - 7ab50a9
     - both
     - ``make signoff`` from a fresh clone: slice SIGNOFF FAIL (mutants 83.3%), top not run; own checks pass
     - +33.8 (slice), flat +24.7
     - 0
     - +9.0 (slice), flat +9.3
     - 0
     - slice drc passed
     - 18,215 / 21,944 synthesized
     - as R010 and R012
   * - `R014 <r014-release-run.rst>`_
     - 96fe7d1
     - slice
     - ``make signoff`` from a fresh clone, whole sign-off, SIGNOFF PASS; release 1.0
     - +33.8
     - 0
     - +9.0
     - 0
     - drc passed
     - 18,215 synthesized, 23,626 placed
     - 3,596 cells in a 22,301 core
   * - `R014 <r014-release-run.rst>`_
     - 96fe7d1
     - top
     - the same run: whole sign-off, SIGNOFF PASS, own checks and ``make handoff`` pass; release 1.0
     - +39.0 (flat +24.7)
     - 0
     - +12.4 (flat +9.3)
     - not read
     - drc passed, 0 router violations
     - 21,944 synthesized, 58,971 placed
     - 197,325 with slices and macro
   * - `R015 <r015-slice-port-budgets.rst>`_
     - c7ce2c1
     - both
     - routed, flat timing: new slice budgets, budget table fails on the top's side of the records (-40.0 ps)
     - +19.8 flat; top +23.7 (sign-off slack only)
     - 0
     - +8.8 flat
     - not read
     - not run
     - not read
     - not read
   * - `R015 <r015-slice-port-budgets.rst>`_
     - 45d1c5c
     - both
     - routed, flat timing: top against the budget views, slice route ECO, slice insertion at 25 ps of slew; budget table passes
     - +35.7 flat
     - 0
     - +12.0 flat
     - not read
     - not run
     - not read
     - not read
   * - `R016 <r016-spare-cells.rst>`_
     - 5fc5f2c
     - both
     - routed with spare cells, ten sign-off checks pass at each level (release 1.0 budgets)
     - +37.6 (slice), +24.9 (top)
     - 0
     - +8.0 (slice), +12.5 (top)
     - not read
     - not run
     - 23,637 / 55,777 placed, 320 / 800 spare
     - not read
   * - `R017 <r017-recorded-runs.rst>`_
     - 01b2ad9
     - slice
     - fresh clone, whole sign-off with ``--record``, SIGNOFF PASS (28 checks); own checks pass
     - +44.8 (flat +31.0)
     - 0
     - +9.8 (flat +12.0)
     - 0
     - drc passed
     - 18,244 synthesized, 24,670 placed, 320 spare
     - 3,715 cells in a 22,301 core
   * - `R017 <r017-recorded-runs.rst>`_
     - 01b2ad9
     - top
     - the same clone: nine checks with ``--record`` pass, power within the record
     - +49.9
     - 0
     - +12.9
     - not read
     - routing passed, drc not run
     - 21,952 synthesized, 51,228 placed, 800 spare
     - 8,066 cells
   * - `R018 <r021-release-run.rst>`_
     - ddf2777
     - both
     - release run, ``make signoff RELEASE=1``: cut off by a machine shutdown, no verdict
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
   * - `R019 <r021-release-run.rst>`_
     - 833c593
     - both
     - release run: SIGNOFF PASS at both levels with the release bars; cut off by a machine shutdown before ``make handoff``
     - +44.8 (slice), +49.9 (top)
     - 0
     - +9.8 (slice), +12.9 (top)
     - not read
     - drc passed
     - as R021
     - as R021
   * - `R020 <r021-release-run.rst>`_
     - 833c593
     - both
     - release run: SIGNOFF PASS at both levels with the release bars; ``make handoff`` fails at its manifest (budget views unknown)
     - +44.8 (slice), +49.9 (top), flat +31.0
     - 0
     - +9.8 (slice), +12.9 (top), flat +12.0
     - 1 (slice), 3 (top), global route
     - drc passed
     - as R021
     - as R021
   * - `R021 <r021-release-run.rst>`_
     - f8105e4
     - slice
     - the release run: whole sign-off with the release bars, SIGNOFF PASS (29 checks); release 1.1
     - +44.8
     - 0
     - +9.8
     - 1 at global route
     - drc passed, router check passed
     - 18,244 synthesized, 24,670 placed, 320 spare
     - 3,715 cells in a 22,301 core
   * - `R021 <r021-release-run.rst>`_
     - f8105e4
     - top
     - the same run: whole sign-off with the release bars, SIGNOFF PASS (31 checks), own checks and ``make handoff`` pass; release 1.1
     - +49.9 (flat +31.0)
     - 0
     - +12.9 (flat +12.0)
     - 3 at global route
     - drc passed, router check passed
     - 21,952 synthesized, 51,228 placed, 800 spare
     - 8,066 cells
   * - `R022 <r022-eco-tries.rst>`_
     - 03d5160
     - slice
     - release 1.2 ECO tries on the base's final layout: spare cells only -237.2 (final report); the
       placement ECO that ships, sign-off slack +32.7, frozen, equiv and rtl pass
     - +32.7 (try 1 -237.2)
     - 0 (try 1 -2,699)
     - +9.8
     - not run (ECO route of 21 nets)
     - router check 0 violations
     - 5 added, 2 spares used
     - as R021
   * - `R022 <r022-eco-tries.rst>`_
     - 03d5160
     - top
     - release 1.2 metal-only ECO (ID revision): frozen, equiv pass, 0 cells added, 7 nets rerouted
     - +49.9
     - 0
     - +12.9
     - not run (ECO route of 7 nets)
     - router check 0 violations
     - 0 added, 2 spares used
     - as R021
   * - `R023 <r024-release-run.rst>`_
     - dada165
     - both
     - recorded whole sign-off of release 1.2 (``make signoff RECORD=1``): SIGNOFF PASS at both
       levels, own checks pass; renews ``runs/signoff.csv``
     - +32.7 (slice), +49.9 (top), flat +13.3
     - 0
     - +9.8 (slice), +12.9 (top), flat +8.2
     - not run (ECO)
     - drc passed, router check passed
     - as R024
     - as R024
   * - `R024 <r024-release-run.rst>`_
     - c42427b
     - slice
     - the release run of release 1.2: whole sign-off with the release bars, SIGNOFF PASS (30 checks)
     - +32.7
     - 0
     - +9.8
     - not run (ECO of 21 nets)
     - drc passed, router check passed
     - 18,235 synthesized, 24,995 placed (320 spare, 5 added by the ECO)
     - 3,716 cells in a 22,301 core
   * - `R024 <r024-release-run.rst>`_
     - c42427b
     - top
     - the same run: whole sign-off with the release bars, SIGNOFF PASS (32 checks), own checks and
       ``make handoff`` pass; release 1.2
     - +49.9 (flat +13.3)
     - 0
     - +12.9 (flat +8.2)
     - not run (ECO of 7 nets)
     - drc passed, router check passed
     - 21,923 synthesized, 52,028 placed (800 spare)
     - 8,066 cells
   * - `R025 <r025-reading-1200.rst>`_
     - e29fd2c
     - slice
     - release 1.2's layouts timed at 833.3 ps, slack check only
     - -22.9 (flat -28.4)
     - -361.3
     - +9.8
     - not run
     - not run
     - as R024
     - as R024
   * - `R025 <r025-reading-1200.rst>`_
     - e29fd2c
     - top
     - the same reading
     - -5.7
     - -16.1
     - +12.9 (flat +10.1)
     - not run
     - not run
     - as R024
     - as R024
   * - `R026 <r026-first-layouts-1200.rst>`_
     - a2a003f
     - both
     - first layouts of release 1.3 at 833.3 ps, slack check and flat timing
     - slice +28.2, top +19.6, flat +17.1
     - 0
     - slice +9.7, top +8.5, flat +6.4
     - 0 at detailed route
     - not run
     - 18,298 slice cells synthesized
     - slice 55%, top 67% utilization
   * - `R027 <r027-layouts-1200.rst>`_
     - 7827d8f
     - both
     - second layouts: route hold ECO at 16 and 22 ps, even budgets; top stopped once at the ECO
     - slice +27.3, top +9.3
     - 0
     - slice +13.7, top +1.3 (readout macro pins)
     - 0 at detailed route
     - not run
     - slice 1,128 route ECO delay cells
     - as R026
   * - `R028 <r027-layouts-1200.rst>`_
     - 8419aa9
     - top
     - the top again with a 40 ps setup guard on its route hold ECO
     - +7.5 at 833.3 ps, +63.1 at 888.9 ps (flat +4.5, +60.1)
     - 0
     - +13.5 (flat +13.6)
     - 0 at detailed route
     - not run
     - top 2,317 route ECO delay cells
     - as R026
   * - `R029 <r029-closing-ports-1200.rst>`_
     - b4a9d44
     - both
     - five layouts that close the south input and output ports and the slice's scan and record
       control hold budgets (two RTL changes, port delay cells, the hold ECO's guard)
     - slice +28.6, top +29.2, flat +17.5 at 833.3 ps; +76.1, +84.8, +73.1 at 888.9 ps
     - 0
     - slice +13.7, top +16.9, flat +14.1
     - 0 at detailed route
     - not run
     - as R026
     - as R026
   * - `R030 <r030-recorded-runs.rst>`_
     - 408786d
     - both
     - recorded run, stopped: the tops failed electrical (one pin at 324 ps against 320 ps), and the
       development tree's placement was stale; figures not kept
     - 
     - 
     - 
     - not run
     - not run
     - 
     - 
   * - `R031 <r030-recorded-runs.rst>`_
     - db4882b
     - both
     - recorded run in a fresh build: SIGNOFF PASS at both slices (28 checks) and the 1.125 GHz top (30);
       the 1.2 GHz top ran out of memory and passed alone as R031b (30 checks); every own check and
       ``make handoff`` pass
     - slice +42.4 / +98.0, top +34.1 / +89.7, flat +31.6 / +87.2 (833.3 / 888.9 ps)
     - 0
     - slice +13.5, top +19.7, flat +14.0
     - not run
     - drc passed (sampled), lvs passed
     - 18,320 / 22,036 synthesized, 26,002 / 59,080 placed
     - slice 55.1%, top 67% utilization
   * - `R032 <r032-release-runs.rst>`_
     - 1ab8412
     - both
     - release run, stopped: both slices SIGNOFF PASS (29 checks); the 1.125 GHz top failed the record
       check alone (power 493.6 against 466.2 mW: it had read the 1.2 GHz slice run, since its
       configuration named no slice report)
     - as R031
     - 0
     - as R031
     - not run
     - as R031
     - as R031
     - as R031
   * - `R033 <r032-release-runs.rst>`_
     - 7836ac6
     - both
     - release run of release 1.3 from a fresh clone: SIGNOFF PASS in all four configurations under the
       release bars (slices 29 checks, tops 31), every own check and ``make handoff`` pass
     - slice +42.4 / +98.0, top +34.1 / +89.7, flat +31.6 / +87.2 (833.3 / 888.9 ps)
     - 0
     - slice +13.5, top +19.7, flat +14.0
     - not run
     - drc passed (sampled), lvs passed
     - 18,320 / 22,036 synthesized, 26,002 / 59,080 placed
     - slice 55.1%, top 67% utilization
   * - `R034 <r034-release14-layouts.rst>`_
     - e028755, bb34689
     - both
     - release 1.4's first layouts, timed at 1.2 GHz by the slack and electrical checks: the slice
       kept at once; the top in three tries of the route ECO's hold margin and setup guard
       (22/60: hold +15.2, 27/60: +15.7, 27/50: +19.7)
     - slice +39.8, top +42.4 / +42.8 / +42.5, flat +33.8 (833.3 ps)
     - 0
     - slice +14.2, top +15.2 / +15.7 / +19.7, flat +14.4
     - not read
     - not run
     - slice 18,682 synthesized
     - slice 11,101.1 synthesized, die 22,826
   * - `R035 <r036-recorded-run.rst>`_
     - 3d44cda
     - both
     - ``make signoff RELEASE=1 RECORD=1`` from a fresh clone, refused at once: the sign-off command
       writes the record only in a run without the release bars
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `R036 <r036-recorded-run.rst>`_
     - 3d44cda
     - both
     - recorded run of release 1.4 from a fresh clone: SIGNOFF PASS in all four configurations
       (slices 28 checks, tops 30), every own check and ``make handoff`` pass; record written
     - slice +39.8 / +95.4, top +42.5 / +98.1, flat +33.8 / +89.4 (833.3 / 888.9 ps)
     - 0
     - slice +14.2, top +19.7, flat +14.4
     - not run
     - drc passed (sampled), lvs passed
     - 18,757 / 22,201 synthesized, 26,639 / 60,923 placed
     - slice 55.3%, top 67% utilization
   * - `R037 <r037-ahb-reset-scan-en.rst>`_
     - 64670f2 (tries a and b on its tree before the last SDC fix)
     - top
     - three layouts of the top from scratch trees, each judged by ``signoff run --only`` at 1.2 GHz:
       a fails port_buffers and shift hold on ``scan_en`` (-0.7), b fails constrained (false paths
       between the clocks), c passes slack, exceptions, constrained and sdc
     - top +22.1 (833.3 ps, try c)
     - 0
     - top +22.1 (try c)
     - not run
     - not run
     - not read
     - not read
   * - `R038 <r038-recorded-run.rst>`_
     - 7d6e5e8
     - both
     - recorded run from a fresh clone: SIGNOFF PASS in all four configurations (slices 28 checks,
       tops 30), every own check and ``make handoff`` pass; record written
     - slice +39.8 / +95.4, top +22.1 / +77.7, flat +7.1 / +62.7 (833.3 / 888.9 ps)
     - 0
     - slice +14.2, top +22.1, flat +14.4
     - not run
     - drc passed (sampled), lvs passed
     - 18,757 / 22,226 synthesized, 26,639 / 59,321 placed
     - slice 55.3%, top 67% utilization
