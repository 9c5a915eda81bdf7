R013: first release run, stopped by the slice's mutants check
=============================================================

``make signoff THREADS=8`` and then ``make handoff`` ran from a fresh clone of commit 7ab50a9, with
``build/`` linked to an empty folder. Both levels were built from RTL to GDS in the run (the slice's
layout in about 2 minutes, the top's in about 5), and the slice's whole sign-off ran beside the top's
layout. It failed one check::

    PASS  drc          3 of 3 items passed, 1289 s
    FAIL  mutants      1 of 2 items passed, 1336 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 15 (all): rtl/slice/hacc_slice.sv:54: rst_local_n stuck at 1 in
                  'if (!rst_local_n) begin', in the logic of merge_valid
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL hacc_slice (not signed off): 28 passed; failed: mutants

So the top's sign-off, which depends on the slice's, did not run, and ``make handoff`` stopped where it
reads the top's sign-off reports. The run took 27 minutes to the slice's verdict.

The slice is tested where it stands, by the top's bench, but ``designs/hacc_slice.json`` still listed
the ten runs of the slice's first layout. Since R010 the core_reset run pulses ``rst_n`` for the
legal 8 periods in place of 1 ns, and a reset that long flushes ``merge_valid`` through its own
pipeline, so the mutant that leaves it out of the slice's reset no longer showed. The short pulses now
live in the core_reset_short part, which the slice's list did not have. Run on a copy of the RTL with
that mutant, the top's twelve entries fail in core_reset+core_reset_short+stale_ack
(``record ... with no burst running``, 9 errors) and pass everywhere else. Commit 96fe7d1 gives the
slice the top's twelve entries. Neither the design nor the mutant draw changed.

Every own check passed in this run. Their figures equal R012's to the last digit, which shows that the
layouts of both levels rebuild exactly at 8 threads:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - X check after reset
     - PASS
   * - Scan shift, slice / top
     - PASS, 4 chains / PASS, 39 chains
   * - Flat timing, func SS setup / FF hold
     - PASS, +24.7 ps / +9.3 ps; shift +648.9 ps / +9.3 ps
   * - Readout macro IR (VDD 40 mW, VDDA 15 mW, VSS 55 mW)
     - PASS, 1.587% / 0.418% / 0.241%
   * - Floorplan rules, slice / top
     - PASS / PASS (channels 9.98 um, spine 80.69 um)
   * - SLVT share, slice / both levels
     - 4.50% / 5.17%

CI (``.ci/run``) passed on a clean clone of 7ab50a9 with an empty HOME in 17 minutes 44 seconds, run
at low priority beside this run.
