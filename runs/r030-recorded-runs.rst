R030 and R031: the recorded runs of release 1.3
===============================================

R030: a recorded run, stopped
-----------------------------

``make signoff RECORD=1 THREADS=8`` at 408786d in the development tree, started at 04:51 on the
layouts of R029 try e. Both slice configurations passed (28 checks each). Both top configurations
failed ``electrical``, one repeater input at 324 ps against the Liberty limit of 320 ps, which the
router's extraction had read under the limit::

    FAIL  electrical   11 of 13 items passed, 406 s
            fail slew/func/SS: 1 pins over; worst load_slew44394/A 0.324 ns (at most 0.32)

A trial build of the fix in a second work tree then gave a different slice from the development
tree's, from the same commit. The development tree's slice placement dated from an earlier SDC:
the SDC had changed, but the synthesized database it rides in came out byte for byte the same, so
the content stamps found nothing to redo from the floorplan on. R030 therefore signed layouts that a
fresh build does not give, and it was stopped at 05:35 before its tops finished; its figures were not
kept. Commit db0fef7 makes every layout stage from the floorplan on name its SDC (and, at the top,
the slice's budget views), and sets the top's slew repair 5% under the limit.

R031: recorded run
------------------

``make signoff RECORD=1 THREADS=8`` at db4882b in a second work tree (``/work/tr10``) whose build
folder held a fresh build of that commit's layouts (4 min 1 s at THREADS=8), so that the figures are
those of the layouts that the release run builds. Its figures went into ``runs/signoff.csv``.

R031 ran 2 h 3 min (peak 16.8 GB in one process) and ended with exit status 2. Both slices passed in
17 minutes, and the top at 1.125 GHz after about 100 minutes beside the other top:

.. code-block:: text

    SIGNOFF PASS hacc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hacc_slice_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hacc_top: 30 passed; not applicable: frozen, antenna, faults, record

The top at 1.2 GHz did not finish. With both tops and the readout macro's IR check running side by
side the machine ran out of its 47 GB, and the kernel stopped that run's main process (15.2 GB
resident) about ten minutes into its DRC windows::

    Out of memory: Killed process 1815 (python3) total-vm:20105128kB, anon-rss:15227284kB
    make[1]: *** [Makefile:297: signoff-hacc_top_1200] Killed

Every own check passed: the X check, scan shift (4 and 39 chains), flat timing at both grades, the
readout macro's IR at both grades' power, both floorplan checks and the SLVT share. The top at
1.2 GHz was then signed alone with ``signoff run signoff/hacc_top_1200.toml --record -j 9`` in the
same tree (R031b, 07:00 to 08:01, 61 minutes, exit status 0)::

    SIGNOFF PASS hacc_top_1200: 30 passed; not applicable: frozen, antenna, faults, record

Commit 8222e86 runs the two tops one after the other at 10 threads, beside the own checks.

Figures of R031 and R031b, in ps and mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, 1.2 GHz
     - Slice, 1.125 GHz
     - Top, 1.2 GHz
     - Top, 1.125 GHz
     - Release 1.2 (R024), slice / top
   * - setup slack (functional, SS)
     - +42.4
     - +98.0
     - +34.1
     - +89.7
     - +32.7 / +49.9
   * - setup slack (shift, SS)
     - +764.6
     - +764.6
     - +618.4 (first written as +674.0, the 1.125 GHz figure; corrected from R031b's report)
     - +674.0
     - / +652.3
   * - hold slack (FF)
     - +13.5
     - +13.5
     - +19.7
     - +19.7
     - +9.8 / +12.9
   * - flat timing, setup / hold
     - +31.6 / +14.0
     - +87.2 / +14.0
     -
     -
     - +13.3 / +8.2
   * - power
     - 53.5
     - 50.1
     - 498.2
     - 466.2
     - 49.9 / 463.3
   * - IR, worst rail
     - 0.43%
     - 0.41%
     - 1.71% (VDD)
     - 1.60% (VDD)
     - 0.41% / 1.60%
   * - readout macro pins, own check
     -
     -
     - 1.70% VDD at 42.7 mW
     - 1.59% VDD at 40 mW
     - / 1.59%
   * - cells synthesized / placed
     - 18,320 / 26,002
     - 18,320 / 26,002
     - 22,036 / 59,080
     - 22,036 / 59,080
     - 18,235 / 24,995; 21,923 / 52,028
   * - mutants / control mutants
     - 86.7% / 95%
     - 86.7% / 95%
     - 93.3% / 85%
     - 93.3% / 85%
     - as release 1.3

The slice budget table of both grades passed in ``make handoff HANDOFF_RUN=R031`` (least margins
3.3 ps on the slice's side and 19.1 ps on the top's, both at the hold of the scan inputs). That
hand-off first failed its netlist check: the netlist written from the final DEF lists the wires in
another order than the flow's. The check now compares the wire declarations in sorted order and
everything else as written, and it still fails on another layout's DEF (seen once with the
development tree's slice).


No release run of release 1.3 has been made yet. With the tops one after the other, a whole
``make signoff`` is expected to take about 90 minutes, most of it in the tops' DRC windows.
