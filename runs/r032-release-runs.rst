R032 and R033: the release runs of release 1.3
==============================================

R032: a release run, stopped
----------------------------

``make signoff RELEASE=1 THREADS=8`` at 1ab8412 from a fresh clone (``/work/rel8``, a path of the
same length as the recorded run's), with ``build/`` linked to an empty folder and the lock copied
in, started at 08:25. The layouts came out as R031's: the final DEFs of both levels have the same
SHA-256 as R031's (slice ``5ba1d52bbb8c``, top ``e4bbc2146849``); the GDS files differ in their
hashes only.

Both slices passed under the release bars, now with the record check among the 29:

.. code-block:: text

    SIGNOFF PASS hacc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hacc_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top at 1.125 GHz failed the record check alone, on power:

.. code-block:: text

    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 493.59, recorded as 466.19 (within 9.32)
    SIGNOFF FAIL hacc_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults

The difference, 27.4 mW, is eight times the slices' difference between the grades (53.53 against
50.11 mW). ``signoff/hacc_top.toml`` named no ``report`` for the slice, so the sign-off command took
the slice's run under ``build/signoff`` that it found, which in this run was the 1.2 GHz one (it
finished after the 1.125 GHz one; in R031 the order was the other way). Every other check of the top
passed, among them setup +89.7 ps and hold +19.7 ps, the same as R031.

The run was stopped at 10:05, during the 1.2 GHz top's run, since it could no longer give a release.
Commit 7836ac6 names ``build/signoff/hacc_slice/report.json`` as the 1.125 GHz top's slice report,
as the 1.2 GHz top already names its grade's. A run of the power, levels and record checks alone on
R032's layouts (``signoff run signoff/hacc_top.toml --only levels,power,record --out
build/probe/hacc_top_power``, 3 minutes) then read 50.11 mW a copy and 466.2 mW, and passed the
record check (SIGNOFF PARTIAL, as ``--only`` gives).

R033: the release run of release 1.3
------------------------------------

``make signoff RELEASE=1 THREADS=8`` and then ``make handoff HANDOFF_RUN=R033`` at 7836ac6, from a
fresh clone at the same path with ``build/`` linked to an empty folder and the lock copied in. The
sign-off ran from 10:36 to 12:11 (1 h 35 min, exit status 0, at most 18.1 GB in one process), the
hand-off 23 s (exit status 0). The final DEFs have the same SHA-256 as R031's and R032's. Every
configuration passed under the release bars and compared its figures with ``runs/signoff.csv`` as
R031 and R031b had written it:

.. code-block:: text

    SIGNOFF PASS hacc_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hacc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hacc_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS hacc_top_1200: 31 passed; not applicable: frozen, antenna, faults

The record check is the one more check than in R031 at each level; ``frozen`` (no ECO table),
``antenna`` ("the kit has no antenna rules", as the command says), ``rebuilt`` and
``levels`` at the slice (no committed generated file, no hardened block below it) and ``faults``
(no planted fault listed) have nothing to judge. The tops read each slice's power from their own
grade's slice run (50.11 and 53.53 mW a copy).

The 1.2 GHz top's check lines, from the run's log:

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 25 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 61 s
    PASS  crossings    6 of 6 items passed, 63 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  rtl          6 of 6 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  parasitics   3 of 3 items passed, 137 s
    PASS  electrical   13 of 13 items passed, 138 s
    PASS  slack        36 of 36 items passed, 140 s
    PASS  corners      11 of 11 items passed, 230 s
    PASS  coverage     3 of 3 items passed, 230 s
    PASS  bench        16 of 16 items passed, 258 s
    PASS  grid         9 of 9 items passed, 273 s
    PASS  clocks       16 of 16 items passed, 280 s
    PASS  constrained  19 of 19 items passed, 281 s
    PASS  exceptions   3 of 3 items passed, 281 s
    PASS  sdc          23 of 23 items passed, 281 s
    PASS  gatesim      24 of 24 items passed, 288 s
    PASS  macros       11 of 11 items passed, 306 s
    PASS  power        4 of 4 items passed, 358 s
    PASS  mutants      2 of 2 items passed, 531 s
    PASS  lvs          7 of 7 items passed, 610 s
    PASS  ir           3 of 3 items passed, 787 s
    PASS  routing      6 of 6 items passed, 1263 s
    PASS  drc          3 of 3 items passed, 2410 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

Own checks, all passing: the X check; scan shift of 4 chains in the slice and 39 at the top; flat
timing at both grades on the sign-off parasitics; the readout macro's IR at both grades' power; both
floorplan checks; and the SLVT share (slice 7.06%, both levels 9.14%). ``make handoff`` passed its
netlist checks at both levels, the IR reports and the slice budget table of both grades (least
margin 3.3 ps on the slice's side and 19.1 ps on the top's, at the hold of ``scan_en`` and
``scan_in``, as in R031), and wrote a manifest of 67 files for commit 7836ac6 on a clean tree.

Figures of R033 against release 1.2's release run R024, in ps and mW:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, 1.2 GHz
     - Slice, 1.125 GHz
     - Top, 1.2 GHz
     - Top, 1.125 GHz
     - R024 (1.125 GHz), slice / top
   * - setup slack (functional, SS)
     - +42.4
     - +98.0
     - +34.1
     - +89.7
     - +32.7 / +49.9
   * - setup slack (shift, SS)
     - +764.6
     - +764.6
     - +618.4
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
     - 90.0% / 95%
     - 90.0% / 95%
     - 93.3% / 85%
     - 93.3% / 85%
     -
   * - DRC windows checked
     - 49 of 242
     - 49 of 242
     - 614 of 3069
     - 614 of 3069
     -

The shift mode's setup at the top differs by grade (+618.4 ps against +674.0 ps) by 55.6 ps, the
difference between the two shift SDCs' bounds on the clk and hclk crossings (833.3 and 888.9 ps), so
the worst shift path is such a crossing. The slice's mutant figure is 90.0% (27 of 30); R031 read 86.7% on the same RTL, with the same
survivors and one more, mutant 11 (the H1 clock gate's test enable stuck at 1), which R033 killed.
This record does not say why the two runs differ there. The slice's survivors are those listed in
R024's record (the confidence saturation compare, ``peak_frames`` and ``write_frames``, and the
control mutant on the bank's reset); the top's are the slices' ``peak_frames`` and ``write_frames``
bits and three control mutants in the south bridge and the AHB registers. None was looked into again in this
run: the locked bench does not change in release 1.3.
