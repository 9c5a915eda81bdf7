R035 and R036: the recorded run of release 1.4
==============================================

R035: refused
-------------

``make signoff RELEASE=1 RECORD=1 THREADS=8`` from a fresh clone of 3d44cda (``/work/rel9``,
``build/`` linked to an empty folder), meant to renew the record and apply the release bars in one
run. The sign-off command refused both flags together in each configuration within seconds::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks that ran beside it found no sign-off report to read (the macro IR check needs the
slices' power), so nothing of R035 was kept. The record and the release bars need two runs.

R036: recorded run
------------------

``make signoff RECORD=1 THREADS=8`` in the same clone, started at 18:04, after ``make
slice-final slice-views top-final top-bumps THREADS=8`` had rebuilt both layouts in 4 min 31 s with
the final DEFs of R034's try c (slice 639a860af8e8, top cae996fdcb61). Its figures went into
``runs/signoff.csv``. It ran 2 h 3 min (exit status 0, peak 17.6 GB in one process). ``make handoff HANDOFF_RUN=R036`` then passed in the same clone (34 s, 67 files; least budget margin 8.6 ps on the slice's side, 19.1 ps on the top's, both at the hold of ``scan_en`` and ``scan_in``).

.. code-block:: text

    SIGNOFF PASS hacc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hacc_slice_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hacc_top: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS hacc_top_1200: 30 passed; not applicable: frozen, antenna, faults, record

Every own check passed: the X check, scan shift (4 chains in the slice, 39 at the top), flat timing
at both grades, the readout macro's IR at both grades' power, both floorplan checks and the SLVT
share (slice 7.89%, both levels 9.57%).

Figures against release 1.3's release run R033, in ps, mW and µm²:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, 1.2 GHz
     - Slice, 1.125 GHz
     - Top, 1.2 GHz
     - Top, 1.125 GHz
   * - setup slack (functional, SS)
     - +39.8 (+42.4)
     - +95.4 (+98.0)
     - +42.5 (+34.1)
     - +98.1 (+89.7)
   * - setup slack (shift, SS)
     - +754.6 (+764.6)
     - +754.6 (+764.6)
     - +598.2 (+618.4)
     - +653.8 (+674.0)
   * - hold slack (FF)
     - +14.2 (+13.5)
     - +14.2 (+13.5)
     - +19.7 (+19.7)
     - +19.7 (+19.7)
   * - flat setup / hold
     - +33.8 / +14.4 (+31.6 / +14.0)
     -
     -
     - +89.4 / +14.4 (+87.2 / +14.0)
   * - power
     - 53.8 (53.5)
     - 50.3 (50.1)
     - 498.6 (498.2)
     - 466.5 (466.2)
   * - static IR, worst rail
     - 0.41% (0.43%)
     - 0.38% (0.41%)
     - VDD 1.71%, VDDA 1.20%, VSS 1.30% (1.71%, 1.20%, 1.27%)
     - VDD 1.60%, VDDA 1.13%, VSS 1.21% (1.60%, 1.13%, 1.19%)
   * - cells, synthesized / placed
     - 18,757 / 26,639 (18,320 / 26,002)
     -
     - 22,201 / 60,923 (22,036 / 59,080)
     -
   * - die
     - 22,826 (22,768)
     -
     - 296,998 (296,998)
     -
   * - mutants, all / control
     - 86.7% / 95% (90.0% / 95%)
     -
     - 93.3% / 85% (93.3% / 85%)
     -
   * - coverage, lines / branches
     - 100 / 100
     -
     - 99.8 / 99.5
     -

The new term's paths (``scripts/confidence_paths.tcl`` on R034's slice run, the same layout) keep
+52.0 ps from ``h2_target`` through the window sum to ``merge_window_sum`` and +313.1 ps from the
sum through the comparison to ``select_confidence_allowed`` at 833.3 ps.

The top's shift-mode setup fell by 20 ps at 1.125 GHz. Its worst path is a crossing of the bridge,
``status_hold_busy`` (clk) to ``busy`` (hclk), timed against the crossings' bound, as in R033 (where
``started`` was the endpoint at +674.0 ps and ``busy`` read +680.7 ps). The bridge's placement and
its delay cells moved with the layout, and the new configuration bits add more such paths
(``config_hold`` to ``config_conf_min`` at +665.7 ps). The slice's mutant score fell from 90.0% to 86.7% (26 of 30): the H1 clock
gate's test enable survives again, as it did in R031, beside the frame-count bits, the confidence's
saturation constant and the collision register's reset, none of which reaches a port. The top's
survivors are release 1.3's: two frame-count bits, the bridge's acknowledge reset value and reload
term, and the ``hready`` gating. DRC ran on 49 of the slice's 242 windows and 614 of the top's 3,069.

No release run followed in this session, so the record has not yet been compared by one.
