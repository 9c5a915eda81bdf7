R038: the recorded run with the mended AHB reset and scan_en timed
==================================================================

``make signoff RECORD=1 THREADS=8`` from a fresh clone of 7d6e5e8 (``build/`` linked to an empty
folder), started at 04:26 and run under ``/usr/bin/time -v``: 2 h 12 min 46 s, exit status 0, peak
18.5 GB in one process. It rebuilt both layouts from the committed files, with the final DEFs of
R037's try c (slice 639a860af8e8, release 1.4's; top fd18360c6cd8), and wrote its figures to
``runs/signoff.csv``. ``make handoff HANDOFF_RUN=R038`` then passed in the same clone (32 s, 67
files), and ``make readme-image`` drew the top's picture in it.

.. code-block:: text

    SIGNOFF PASS hacc_slice_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hacc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hacc_top: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS hacc_top_1200: 30 passed; not applicable: frozen, antenna, faults, record
    SLICE BUDGETS PASS
    HANDOFF MANIFEST PASS

Every own check passed: the X check, scan shift (4 chains in the slice, 39 at the top), flat timing
at both grades (``FLAT TIMING PASS``), the readout macro's IR at both grades' power, both floorplan
checks and the SLVT share (slice 7.89%, both levels 9.43%).

Figures against R036 (release 1.4's layouts before the AHB mend), in ps, mW and µm²:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, 1.2 GHz
     - Top, 1.125 GHz
   * - setup slack (functional, SS)
     - +22.1 (+42.5)
     - +77.7 (+98.1)
   * - setup slack (shift, SS)
     - +584.7 (+598.2)
     - +640.3 (+653.8)
   * - hold slack (FF, both modes)
     - +22.1 (+19.7)
     - +22.1 (+19.7)
   * - flat setup / hold
     - +7.1 / +14.4 (+33.8 / +14.4)
     - +62.7 / +14.4 (+89.4 / +14.4)
   * - power
     - 498.9 (498.6)
     - 466.9 (466.5)
   * - static IR, worst of each rail
     - VDD 1.71%, VDDA 1.20%, VSS 1.30% (the same)
     - VDD 1.60%, VDDA 1.13%, VSS 1.21% (the same)
   * - cells, synthesized / placed (sign-off's counts)
     - 22,226 / 59,321 (22,201 / 60,923)
     -
   * - cell area
     - 8,554.9 (8,601.1)
     -
   * - mutants, all / control
     - 93.3% / 90% (93.3% / 85%)
     -
   * - exceptions / excepted endpoints
     - 15 / 12,153 (16 / 330)
     -

The slice's layout and figures are R036's: setup +39.8 / +95.4 ps, hold +14.2 ps, shift setup
+754.6 ps, power 53.8 / 50.3 mW, IR 0.41% / 0.38%, mutants 86.7% / 95%, coverage 100% / 100%.

The top's worst functional setup path at SS is ``shift_data[14]`` to ``u_south_shadow.shift_ready``
at both grades, with four delay cells of the hold repairs on it, timed against the reference
register that the command picks. Flat timing reads the same path 7.1 ps at 1.2 GHz, against the
mean clock arrival. Its hold at FF is +22.1 ps (``u_south_shadow`` shadow words, SI pins), 4.9 ps
under the route ECO's aim of 27 ps, which the router's extraction reads higher than sign-off's. The excepted endpoints rose from 330 to 12,153 because
the shift mode's crossing bounds now start at each clock's registers and reach the scan enables of
the other clock's registers through ``scan_en``. The worst slew in shift mode is 0.2984 ns against
0.32, on a repair buffer and not on the scan enable tree. The control mutants rose from 17 to 18 of
20: the ``hready`` gating no longer survives. The survivors are two frame-count bits in the slices,
the bridge's acknowledge reset value and the reload term ``start_pending``.

Slice port budgets
------------------

The hand-off's budget table now has rows of their own for ``scan_en``. In shift mode at both grades
the flat run reaches the slices' ``scan_en`` pins (worst setup path ``scan_en`` to
``g_slice[4].u_slice/u_gate_s1.u_cell/SE``), and the rows read:

.. code-block:: text

    ports    mode   check    budget  arrival  required  slack  top margin  slice margin  slice slack
    scan_en  shift  setup SS  3900.0  4381.8   5283.1   901.3     171.9        727.3        754.6
    scan_en  shift  hold FF      0.0   565.7    413.9   151.8     132.2         18.3         24.0

In functional mode the top holds ``scan_en`` at 0 and the table notes those rows as not timed at
the top, giving only the slice's own slack. The least margins over every row are 7.2 ps on the
slice's side (hold of ``scan_in``) and 21.5 ps on the top's side (hold of ``in_fresh``), at both
grades.

The budget check was seen to fail on a bad input: with the ``scan_en`` rows taken out of a copy of
the 1.125 GHz flat run's ``shift_SS`` and ``shift_FF`` pin tables, ``scripts/slice_budgets.py``
said::

    1125 MHz shift setup: scan_en inputs have no timed path in the flat run
    1125 MHz shift hold: scan_en inputs have no timed path in the flat run
    SLICE BUDGETS FAIL

with exit status 1, and ``SLICE BUDGETS PASS`` with exit status 0 on the untouched folder.

Not run: the release bars (this is a recorded run, not a release run). DRC ran on 49 of the
slice's 242 windows and 614 of the top's 3,069, as the command samples them. The route ECO's
scripts of earlier layouts were not needed by this layout.
