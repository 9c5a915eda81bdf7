R010: whole sign-off of both levels after the review fixes
==========================================================

Both levels were signed off in clean checkouts of their commits, so that nothing in the working tree
could change under a run. The top was built there by ``make top-final top-bumps`` in an empty build
folder. The slice's routed build, made by ``make`` from the same slice sources earlier, was copied in,
and its content stamps left nothing to redo. ``make signoff`` itself was not run as one command. The slice ran at
commit cf8d2e7 (``signoff run signoff/hacc_slice.toml -j 6``, 21 minutes), the top at commit 6439942
(``signoff run signoff/hacc_top.toml -j 8 --record``), after the slice's run, whose report the top's
levels check reads.

Slice::

    PASS  slack        36 of 36 items passed, 225 s
    PASS  routing      6 of 6 items passed, 725 s
    PASS  drc          3 of 3 items passed, 1261 s
    PASS  mutants      2 of 2 items passed, 1284 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS hacc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top::

    PASS  structure    7 of 7 items passed, 74 s
    PASS  crossings    6 of 6 items passed, 195 s
    PASS  slack        36 of 36 items passed, 373 s
    PASS  bench        16 of 16 items passed, 385 s
    PASS  coverage     3 of 3 items passed, 707 s
    PASS  mutants      2 of 2 items passed, 1403 s
    PASS  lvs          7 of 7 items passed, 1882 s
    PASS  ir           3 of 3 items passed, 2329 s
    PASS  routing      6 of 6 items passed, 3506 s
    PASS  drc          3 of 3 items passed, 7964 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hacc_top: 30 passed; not applicable: frozen, antenna, faults, record

The DRC deck ran on 614 windows of 10 um, a fifth of the die, in 2 hours 13 minutes, and found no
marker beyond the 441,966 in rules that stock blocks break too. The run wrote the top's rows of
``runs/signoff.csv``, so its own record check had nothing to compare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup WNS, func SS / shift SS
     - +33.8 ps / +2,135.6 ps
     - +34.7 ps / +679.6 ps
   * - Hold WNS, func FF / shift FF
     - +9.0 ps / +9.0 ps
     - +5.2 ps / +5.2 ps
   * - Static IR, worst net
     - 0.41%
     - VDD 1.60% (at the readout macro), VSS 1.18%, VDDA 1.13%
   * - Mutants, all / control
     - 86.7% / 95%
     - 93.3% / 85%
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.8% / 99.5%
   * - Cells synthesized / placed (no fill, decap or taps)
     - 18,215 / 23,626
     - 21,986 / 53,632 (11,654 registers)
   * - Power at the workload
     - 49.7 mW
     - 460.7 mW (438.1 mW in the slices and the macro)
   * - Clock latency / skew at the top's registers
     - 192 ps / 15 ps
     - 687 ps / 25 ps

The top's IR check passed with the bump map of R008 on the grid of commit 04be8e6, which put a VSS
strap on the readout macro's centre line. Against R007 the VDD figure at the macro fell from 2.55% to
1.60% and VSS from 2.30% to 1.18%, now worst inside slice 2. The IR run still draws 40.2 mW from VDDA,
the macro's one figure, where the specification gives 15 mW; the pending row for that stays.

Five mutants survived at the top. Two are the frames-since-reset field that no output shows, and one
is the bridge's reload after START. The other two, the AHB slave's HREADY condition on the address
phase and the reset value of the core's configuration acknowledge (the fix of S13), are cases the
testbench had not driven, and get better tests.
