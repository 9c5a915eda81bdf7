HACC release 1.3
================

Release 1.3 follows release 1.2 (c42427b) and adds a 1.2 GHz speed grade (833.3 ps) to the
1.125 GHz grade (888.9 ps) of the earlier releases, with the same behaviour cycle by cycle. Each
level has one new layout, closed at 833.3 ps at SS, 0.63 V, 100 C with the same 25 ps setup and
8 ps hold uncertainty and 5% on-chip variation, and signed off at both periods. One part therefore
serves both grades and is binned at test.

The release commit is 7836ac6, signed off by the release run R033.

We want the faster grade because a burst's merge is dead time for the sensor. The merge takes 512
cycles at both grades, which is 455 ns at 1.125 GHz and 427 ns at 1.2 GHz.

What changes
------------

A chip team sees the new grade, its constraints and sign-off configurations, and new layouts and
views of both levels. The function, the ports and the registers are those of release 1.2.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz
     - 1.2 GHz
   * - sign-off configurations
     - ``signoff/hacc_slice.toml``, ``signoff/hacc_top.toml``
     - ``signoff/hacc_slice_1200.toml``, ``signoff/hacc_top_1200.toml``
   * - slice SDCs (functional, shift)
     - ``constraints/hacc_slice_func.sdc``, ``constraints/hacc_slice_shift.sdc``
     - ``constraints/hacc_slice_func_1200.sdc``, ``constraints/hacc_slice_shift.sdc``
   * - top SDCs (functional, shift)
     - ``constraints/hacc_top.sdc``, ``constraints/hacc_top_shift.sdc``
     - ``constraints/hacc_top_1200.sdc``, ``constraints/hacc_top_shift_1200.sdc``
   * - readout macro power, digital and quiet
     - 40 mW and 15 mW
     - 42.7 mW and 16.0 mW
   * - SRAM power, each
     - 3.0 mW
     - 3.2 mW

All four configurations sign the same GDS of each level. The 1.2 GHz limits differ only in the
period (0.8333 ns), the longest ``set_max_delay`` (0.8333 ns) and the macros' power for IR, which is
scaled with the clock. In the 1.2 GHz top SDCs the ``clk`` period is 833.3 ps, and the bound on the
crossings between ``clk`` and ``hclk`` and on the reset inputs is one core period, 833.3 ps.
``hclk`` stays at 2.0 ns and scan shift at 5.0 ns (200 MHz), so the slice's shift SDC serves both
grades. The external delays stay in ns, because the parts behind them do not speed up: the readout
macro's 580 ps clock-to-output and setup (its views do not change), 400 ps on the depth port,
360 ps on the shift port and 1.0 ns on the AHB-Lite port.

The cost falls on the macro's data path. Its fresh data have 833.3 - 580 = 253.3 ps to reach T1,
less 25 ps of uncertainty and the 5% late derate on the 580 ps arc (29 ps), about 199 ps against
about 255 ps at 888.9 ps.

``make signoff`` signs both grades, and ``GRADE=1125`` or ``GRADE=1200`` signs one.
``make macro-accept`` takes the grade in the same way. ``make handoff`` carries the SDCs, the slice
port budget tables and the flat timing and IR reports of both grades.

Four RTL changes
----------------

Before any change we timed release 1.2's layouts at 833.3 ps (R025). These were the misses that
set the changes:

.. list-table::
   :header-rows: 1

   * - Where
     - Path
     - Setup at 833.3 ps (R025)
   * - slice alone, e10
     - ``peak_quad_values`` through the final peak comparison and the zero test to
       ``write_confidence``
     - -22.9 ps (flat -28.4 ps)
   * - top alone
     - ``readout_valid`` to the enables of T1's capture clock gates
     - -5.7 ps (flat -5.8 ps)
   * - flat, ports
     - ``depth_ready`` to the depth FIFO's write pointer
     - -2.5 ps

The slice's fresh sums, merged bins and selection (e4, e7 and e8) also missed flat, by 5 to 11 ps,
and passed alone. The layout had been repaired at 888.9 ps, and the new layout, repaired at
833.3 ps, closes them without a change. The first two paths of the table are changed in the RTL.
Neither change adds a pipeline stage, so the latency stays 12 cycles (limit 14) and the merge 512
cycles. One more stage would lengthen the depth FIFO's credit loop past its 20 entries, to a burst
of about 562 cycles, and one between the SRAM read and the write-back would also make the
write-back distance even, which the bank schedule forbids.

#. Slice, e10 (peak, confidence and record). The confidence rule's zero test reads the OR of the
   eight registered group winners (``peak_quad_values``) in place of the final peak count, so it
   runs beside the final comparison instead of after it. The two are equal by construction. The
   argmax always picks exactly one winner, so a winner is 0 only when its group is, and the peak
   count is the largest winner.
#. Top, T1 capture (``hacc_capture``). The nine capture clock gates (eight data lanes of 256 bits
   and the tag gate) open on the registered request count (outstanding not zero) in place of the
   macro's late ``readout_valid``. T1 now also loads in cycles without an accepted beat, including
   up to two extra clocks at each pause in the requests, and ``t1_valid`` marks the cycles with a
   beat. T2 loads T1 only when ``t1_valid`` is set, so every register from T2 on and every port
   behaves exactly as in release 1.2. In scan capture T1 takes the macro's outputs whenever the
   request count is not zero.

The first layouts of release 1.3 (R026) passed every path class of R025, the depth FIFO's write
pointer included:

.. list-table::
   :header-rows: 1

   * - Flat path, setup at SS, 833.3 ps
     - Release 1.2 layouts (R025)
     - First release 1.3 layouts (R026)
   * - slice e10, write word and record
     - -28.4 ps
     - +63.6 ps
   * - capture gates' enables
     - -5.8 ps
     - more than +46.9 ps
   * - depth FIFO's write pointer
     - -2.5 ps
     - more than +17.1 ps
   * - whole design
     - -28.4 ps
     - +17.1 ps

Later layouts (R029) missed again at the top's south input ports, by 5.2 ps on 16 endpoints:
``shift_data`` to ``shift_ready`` and ``shadow_mask``, and ``depth_ready`` to the enables of the
depth FIFO's store clock gates. These registers sit near the root of the top's tree and are
clocked 60 to 120 ps before the mean clock arrival against which the ports' budgets count. Two more
changes followed:

3. Top, shift shadow (``hacc_shift_shadow``). ``shift_ready``'s next value selects among per-row
   completion terms, each formed from the registers and the drop term, so the beat's fields only
   select the outcome. It is combinationally equal to release 1.2's ``~&mask_next``.
4. Top, depth FIFO (``hacc_depth_fifo``). Every record is written into the store entry at the write
   pointer, also one that goes straight to the head. The pointer then stays, and that entry is free
   for the next record, so ``depth_ready`` no longer reaches the store gates' enables. The store's
   unused entries differ from release 1.2's and nothing else does. Each record now loads one
   257-bit entry while the FIFO passes records straight through.

The design review (rows S40 to S43) works all four changes through resets, back-pressure, the first
burst, scan and the confidence cases, and finds no fault. Each change has a proof in
``formal/release13`` (``run.sh`` for the first two, ``south.sh`` for the other two, the FIFO's by
k-induction on copies narrowed to 8 data bits and at full width from a start with one read
pointer). For the first two: One compares the slice of release 1.3 with release 1.2's, registers matched
by name. The other runs T1 and T2 of both releases side by side, with the macro's pins free and
``scan_en`` at 0, and keeps T2, ``accept``, ``return_group`` and ``last_return`` equal from any
common start. The testbench's runs pass on the release 1.3 RTL. The runs named in S40 fail when the
zero test reads group 0 alone, and the first three named in S41 fail when the gates open on
``outstanding[0]`` alone. No run of the locked testbench checks the cycle at which ``shift_ready``
falls, so a wrong per-row completion or frame test in change 3 passes every run; its proof catches
both, and ``tb/pending`` lists the gap.

New layouts
-----------

Both levels are laid out afresh from the release 1.3 RTL. They are synthesized, placed, routed and
repaired against the 1.2 GHz SDCs, and the top against the slice's 1.2 GHz budget views. Release
1.2's ECO stage and its patches are removed, and release 1.2 still builds from its commit. The
floorplans, outlines, power grid and the structure of the clock trees are release 1.2's.

The route stage's hold repair now aims at 16 ps in the slice and 22 ps at the top, in place of the
12 ps and 15 ps of R026's layouts. The router's single extraction serves both corners, and it read
hold at FF 2 to 7 ps higher than sign-off's extraction (R026). It skips output ports and, at the
top, endpoints with less than 60 ps of setup, so that a round of delay cells cannot take a port
path below zero (R028, R029). Two ``BUFx2`` stand ahead of each depth port's output buffer at the
top, because flat timing reads the ports' hold against the mean arrival over both levels' registers
(R029: -5.2 ps at ``depth_data``), and two between the slice's scan and record control pins' buffers
and their flops, for the slice's own side of those hold budgets (R029: -1.4 ps at ``scan_out``).
The top's slew repair aims 5% under the 320 ps limit (R030). Every layout stage from the floorplan
on names its SDC, because a changed SDC once left the synthesized database, and so a placement,
unchanged (R030).

Slice port budgets
------------------

Each grade has its own functional budgets. The 1.2 GHz budgets were set from the budget table of
the first layouts (R026), so that each group's setup slack is split about evenly between the top and
the slice. Each 1.125 GHz budget is the 1.2 GHz one plus half of the 55.6 ps between the periods, so
both sides gain 27.8 ps at the slower grade. The peak count's budget is half the period at each
grade (417 and 445 ps), the least that the sign-off configuration allows at an output. The specification's Slice port
budgets gives every group.

.. list-table::
   :header-rows: 1

   * - Port group
     - 1.125 GHz
     - 1.2 GHz
   * - beat control, beat settings and ``in_fresh``
     - 519 to 570 ps
     - 491 to 542 ps
   * - record control and fields
     - 445 to 563 ps
     - 417 to 535 ps
   * - scan, half the period
     - 444.4 ps
     - 416.7 ps

The minimum budgets are unchanged: 0 ps at every group but ``in_fresh``, which keeps -10 ps. The
slice's side of the hold at the record and scan outputs is thin (0.5 to 0.9 ps in R026), because
these leave from registers beside the pins. The sign-off configuration allows no minimum budget
above 0, so the budgets cannot move it to the top's side, and it is listed under Open items.

Spare cells
-----------

The slice keeps 32 groups of 10 cells (320) on its 18 µm grid, named ``spare_gN_KIND`` (the new
five-input OR of group 3 is ``spare_g3_or5``). Each group now holds ``TIELOx1``, ``INVx2``,
``BUFx2``, ``NAND2x2``, ``NOR2x2``, ``OR5x2``, ``AO21x1``, ``AO22x1``, ``XOR2x1`` and a
``DFFHQNx1`` flop. The ``OR5x2`` and the x2 two-input gates take the
place of the ``OA21x2`` and the x1 ``NAND2`` and ``NOR2``, because release 1.2's ECO showed that a
zero test of ten inputs built from x1 spares 15 to 40 µm apart costs 60 to 110 ps a level. Two
neighbouring groups now build such a test in two levels at x2 drive (two ``OR5x2`` and a
``NOR2x2``). The top's 800 spare cells keep their mix.

What does not change
--------------------

* The function, and with it the ID register, which reads 0x48414302 at both grades. The ID names
  the function's revision, and the grade is not readable from it.
* The latency of 12 cycles from the macro's data pins to the record at the south ports, and the
  merge of 512 cycles.
* The top's ports and registers, the slice's ports, and the readout macro's pins and views. Its
  contract holds at both grades, with the power scaled with the clock at 1.2 GHz.
* The floorplans and outlines (slice 105.354 x 216.0 µm, top 300.544 x 988.2 µm), the power grid,
  the spare grids and the structure of the clock trees.

For chip integration
--------------------

Every view of both levels is written anew from the new layouts: GDS, LEF, Liberty at SS, TT and
FF, the slice's budget views, netlists, SPEF, DEF and databases. The readout macro's views do not
change. The sign-off runs report power at both grades.

The 1.2 GHz grade assumes that the readout macro keeps its drop-in contract at 833.3 ps: two-cycle,
in-order return (capture to launch within 1.67 ns, against 1.78 ns at 1.125 GHz), one group a
cycle, and 42.7 mW digital and 16.0 mW quiet power. The integration notes' Speed grades gives the
contract for each grade, and ``make macro-accept GRADE=1200`` checks delivered views against it.

Sign-off
--------

The release run R033 (``runs/r032-release-runs.rst``) made ``make signoff RELEASE=1 THREADS=8`` and
then ``make handoff HANDOFF_RUN=R033`` from a fresh clone of 7836ac6, with ``build/`` linked to an
empty folder. The sign-off command ran with its release bars in all four configurations and compared
the figures with ``runs/signoff.csv`` as the recorded runs R031 and R031b had renewed it:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (functional, SS)
     - Hold (FF)
   * - ``hacc_slice``
     - SIGNOFF PASS, 29 checks
     - +98.0 ps at 888.9 ps
     - +13.5 ps
   * - ``hacc_slice_1200``
     - SIGNOFF PASS, 29 checks
     - +42.4 ps at 833.3 ps
     - +13.5 ps
   * - ``hacc_top``
     - SIGNOFF PASS, 31 checks
     - +89.7 ps at 888.9 ps
     - +19.7 ps
   * - ``hacc_top_1200``
     - SIGNOFF PASS, 31 checks
     - +34.1 ps at 833.3 ps
     - +19.7 ps

Against release 1.2's release run R024 (1.125 GHz only), setup rose from +32.7 to +98.0 ps in the
slice, from +49.9 to +89.7 ps at the top and from +13.3 to +87.2 ps flat; hold rose from +9.8 to
+13.5 ps in the slice, from +12.9 to +19.7 ps at the top and from +8.2 to +14.0 ps flat. At 833.3 ps
flat timing reads +31.6 ps of setup. Every own check and ``make handoff`` passed (slice budget
table: least margin 3.3 ps on the slice's side, 19.1 ps on the top's). Power is 53.5 mW a slice and
498.2 mW at the top at 1.2 GHz, against 50.1 and 466.2 mW at 1.125 GHz.

The first release run, R032 at 1ab8412, was stopped: the 1.125 GHz top failed the record check on
power (493.6 against 466.2 mW), because its configuration named no slice report and the sign-off
command took the 1.2 GHz slice run, which had finished last. Commit 7836ac6 names the 1.125 GHz
slice run in ``signoff/hacc_top.toml``; the layouts of R031, R032 and R033 have the same final DEFs.

Open items
----------

* The 1.2 GHz grade depends on the readout macro's contract at 833.3 ps. This stays open until the
  sensor team confirms it.
* The SRAM and macro figures are estimates. The SRAM views have a typical corner only, and the
  macro's views are the stand-in's.
* The confidence rule tests the merged peak count. At k = 0 a stray count reaches confidence 15
  with peak count 1 (the specification's Peak, confidence and metadata).
* The flat hold at the ports depends on the SDC's choice of reference register, as the
  ``depth_data`` ports showed in release 1.2 (R022).
* The sign-off command checks DRC on samples of the layout at both levels.
* The slice's side of the hold at the record and scan outputs is thin, a few ps in the budget
  table (0.5 to 0.9 ps in R026, against 7.0 ps least in release 1.2), because the sign-off
  configuration allows no minimum budget above 0.
