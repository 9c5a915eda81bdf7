R017: recorded sign-off runs ahead of release 1.1
=================================================

The spare cells, the new slice budgets, the budget views and the route ECO at both levels moved
several of the figures that ``runs/signoff.csv`` holds, so they were renewed before the release run.
A fresh clone of commit 01b2ad9, with ``build/`` linked to an empty folder, built both levels with
``make slice-final slice-views top-final top-bumps THREADS=8`` in 7 minutes 41 seconds. Its final
DEFs equal those of the working build in which the own checks ran, byte for byte. Then, side by side:

    make signoff-slice RECORD=1 THREADS=8
    signoff run signoff/hacc_top.toml --only bench,size,placement,slack,exceptions,constrained,routing,lvs,record --record -j 6

The slice's whole run (21 minutes 48 seconds) ended::

    SIGNOFF PASS hacc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's partial run passed all nine checks. Its power check ran afterwards on its own
(``--only power``, without ``--record``), since it reads the slice's finished run: 463.29 mW
against the recorded 460.79 mW, within the 2% that ``record`` allows, so that row was left as it
was. The renewed rows went into commit ddf2777. The release run of release 1.1 is R021, at commit
f8105e4, which since ddf2777 changes the hand-off manifest, records, documents and the README
picture, and nothing that the layouts or the sign-off read.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice R014
     - Slice R017
     - Top R014
     - Top R017
   * - Setup WNS (func SS)
     - +33.8 ps
     - +44.8 ps
     - +39.0 ps
     - +49.9 ps
   * - Hold WNS (FF)
     - +9.0 ps
     - +9.8 ps
     - +12.4 ps
     - +12.9 ps
   * - Cells synthesized
     - 18,215
     - 18,244
     - 21,944
     - 21,952
   * - Standard cell area
     - 3,595.6 um2
     - 3,715.1 um2
     - 8,473.4 um2
     - 8,066.0 um2
   * - Wire length
     - 242,315 um
     - 253,939 um
     - 1,981,490 um
     - 1,988,740 um
   * - Power at the workload
     - 49.66 mW
     - 49.92 mW
     - 460.79 mW
     - 463.29 mW (not recorded)

The slice's area grew by the 320 spare cells and 4,599 hold buffers against R014's 3,699, and the
top's fell because its route ECO now places 418 delay cells where the resizer had placed 2,450.

The project's own checks ran on the same layouts in the working build, at 4 threads, and all
passed: the X check, scan shift through 4 and 39 chains, flat timing (func setup +31.0 ps, hold
+12.0 ps), the readout macro's IR (1.59% VDD, 0.42% VDDA, 0.24% VSS), both floorplan checks and
the SLVT share (4.65% in the slice, 6.90% over both levels). The slice budget table passed, from
this run's slice report and that flat timing. Its least margins are 18.4 ps on the top's side and
6.9 ps on the slice's, both on the hold of ``scan_en`` and ``scan_in``.

Not run here: the top's drc, levels, ir, gatesim, mutants, coverage, equiv and the remaining
checks, which the release run makes.
