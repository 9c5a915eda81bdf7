R005: first whole sign-off of the slice
=======================================

The routed slice of R003 went through the whole sign-off once (``signoff run signoff/hacc_slice.toml -j 6``,
27.5 minutes) at commit c6f65f6 plus the configuration's macro entry for the readout model, with the
top-level testbench testing every slice copy where it stands.

Every check passed but one. The run record had no row yet, so ``record`` failed::

    PASS  slack        36 of 36 items passed, 553 s
    PASS  ir           2 of 2 items passed, 1493 s
    PASS  drc          3 of 3 items passed, 1598 s
    PASS  mutants      2 of 2 items passed, 1642 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hacc_slice: run once with --record, and commit it
    SIGNOFF FAIL hacc_slice (not signed off): 27 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup / hold slack, worst over modes and corners
     - +33.8 ps / +9.0 ps
   * - Power on the workload (TT)
     - 49.7 mW (SRAMs at 3 mW each)
   * - Synthesized cells
     - 18,215
   * - Cell area / core area
     - 3,596 / 22,301 um2
   * - Wire length
     - 242,310 um
   * - Timed endpoints / exceptions
     - 28,824 / 0

The IR check passed against the slice's 0.5% share with the grid fed at its 120 M6 pin shapes a net, so the
0.59% of an earlier estimate at 0.2 activity did not hold on the workload. The DRC deck ran on 49 of the die's
242 windows; 21,725 markers fall in 13 rules that stock blocks also break and are not judged. The SRAMs are
black boxes in DRC and LVS, since the kit ships no layout of them.

Mutants passed their bars with five survivors, each answered in the testbench record or listed in the README:
the clock gate's test enable (held at 0 in every functional run), the saturation constant of the stored
confidence and the frames-since-reset field (neither reaches a port: the record carries the confidence capped at
15 and no frame count), and the reset of the slice's collision register (the top ignores slice outputs for the
two cycles after a reset, which is the only time that register could differ).

The fix for ``record`` is a run with ``--record`` over the checks that give the recorded figures.
