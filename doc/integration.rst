HACC integration notes
======================

HACC is placed once for each of the SoC's eight zones. Each copy contains its zone's readout macro as a
black box and talks to three neighbours: the host over AHB-Lite, the point-cloud engine on the depth
port and the motion estimator on the shift port. These notes give what HACC assumes about the macro
and what the neighbours and the chip must do. The ports themselves are in the interface document
(``doc/interface.rst``).

Speed grades
------------

HACC comes in two speed grades, 1.125 GHz (888.9 ps) and 1.2 GHz (833.3 ps). Each level has one
layout, closed at 833.3 ps at SS, 0.63 V, 100 C with 25 ps of setup uncertainty and 5% on-chip
variation, and signed off at both periods. A part is binned at test, and the chip takes the same
GDS and views for both grades. The grades behave alike cycle by cycle, with a latency of 12 cycles
and a merge of 512 cycles (455 ns at 1.125 GHz, 427 ns at 1.2 GHz), and they have the same ports,
registers and ID. Only the ``clk`` period changes. ``hclk`` stays at 2.0 ns and scan shift at
5.0 ns, and every external delay stays the same in ns (specification, section "Speed grades").

Each grade has its own sign-off configurations and SDCs:

.. list-table::
   :header-rows: 1

   * - Grade
     - Sign-off configurations
     - Slice SDCs (functional, shift)
     - Top SDCs (functional, shift)
   * - 1.125 GHz
     - ``signoff/hacc_slice.toml``, ``signoff/hacc_top.toml``
     - ``constraints/hacc_slice_func.sdc``, ``constraints/hacc_slice_shift.sdc``
     - ``constraints/hacc_top.sdc``, ``constraints/hacc_top_shift.sdc``
   * - 1.2 GHz
     - ``signoff/hacc_slice_1200.toml``, ``signoff/hacc_top_1200.toml``
     - ``constraints/hacc_slice_func_1200.sdc``, ``constraints/hacc_slice_shift.sdc``
     - ``constraints/hacc_top_1200.sdc``, ``constraints/hacc_top_shift_1200.sdc``

All four configurations sign the same GDS of each level. The 1.2 GHz limits differ from the others
only in the period (0.8333 ns), the longest ``set_max_delay`` (0.8333 ns) and the macros' power in
the IR checks, which is scaled with the clock: 42.7 mW for the readout macro in place of 40 mW, and
3.2 mW for each SRAM in place of 3.0 mW. ``make signoff`` signs both grades, and ``GRADE=1125`` or
``GRADE=1200`` signs one. Each top's run reads the slice's run of the same grade. The project's own
checks take the grade in the same way (``make flat-timing GRADE=1200``, ``make macro-ir
GRADE=1200``).

The readout macro's contract depends on the grade only in its return time and its power. Its
timing figures and views are the same at both grades (`Drop-in contract`_).

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz
     - 1.2 GHz
   * - return
     - two cycles after capture, in request order, so within 1.78 ns
     - two cycles after capture, in request order, so within 1.67 ns
   * - rate
     - one group a cycle
     - one group a cycle
   * - digital power (``VDD``)
     - 40 mW
     - 42.7 mW
   * - quiet power (``VDDA``)
     - 15 mW
     - 16.0 mW
   * - acceptance
     - ``make macro-accept``
     - ``make macro-accept GRADE=1200``

The 1.2 GHz figures are those of 1.125 GHz scaled with the clock. The 1.2 GHz grade assumes that the
macro keeps its drop-in contract at 833.3 ps, which the sensor team has still to confirm. Until the
real views arrive, this stays open and the 1.2 GHz grade is signed off against the stand-in views
alone.

Readout macro
-------------

The readout macro ``zone_readout`` belongs to the sensor and arrives late, so we build and sign off
HACC with black-box views written from its agreed figures. It is placed as ``u_readout`` on the north
edge of the top, centred on the spine, with its pins on its south face. The real macro must drop in
without any change to HACC, so it must meet the drop-in contract (`Drop-in contract`_).

.. list-table::
   :header-rows: 1

   * - Pin
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - core clock, from the top's tree
   * - ``burst_req``
     - 1
     - in
     - a group is requested this cycle
   * - ``pixel_addr``
     - 9
     - in
     - the group g requested
   * - ``readout_valid``
     - 1
     - out
     - ``readout_data`` holds a requested group
   * - ``readout_data``
     - 2,048
     - out
     - eight lanes of 32 fresh 8-bit counts, lane s in ``[256*s +: 256]``
   * - ``VDD``
     -
     - supply
     - digital supply, from the core grid
   * - ``VDDA``
     -
     - supply
     - quiet supply, same voltage, separate net
   * - ``VSS``
     -
     - supply
     - ground, common to the macro and the core

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - request capture
     - ``burst_req`` and ``pixel_addr`` are captured at a rising edge of ``clk``, one request a cycle
       at most
   * - data return
     - the requested group with ``readout_valid`` high, launched from the second edge after the
       capture edge, so exactly 2 cycles after capture
   * - order
     - groups return in request order, one a cycle, with the gaps of the requests
   * - reset
     - none, so a request captured before a core reset still returns its data
   * - test
     - ``burst_req`` is the request register's output gated by ``~test_mode``, so it is held low
       while ``test_mode`` = 1, also while the register shifts chain data, and scan shift and capture
       never show the macro a request
   * - power-up
     - ``burst_req`` is undefined until the third ``clk`` edge with ``rst_n`` low, unless
       ``test_mode`` = 1. The macro must accept such requests. HACC drops their returns, because its
       count of outstanding requests is cleared at that edge.

The setup and clock-to-output figures (580 ps, 65% of the period at 1.125 GHz and 70% at 1.2 GHz)
are the macro's own and are given with the other figures in the contract. The 20 ps hold is our
assumption. The top's hold was closed against the stand-in's own minimum clock-to-output at each
corner (580.0 ps at SS, 407.7 ps at TT and 301.0 ps at FF), not against the 50 ps floor of the
timing budgets. If the real macro has more hold or a faster output at any corner, the top's hold
must be closed again. HACC relies on the fixed two-cycle return. A macro that adds an odd gap
shorter than 7 cycles between returns makes the slices drop reads, which STATUS.CADENCE reports.

Views
~~~~~

The views are in ``views/zone_readout``: a LEF abstract, Liberty at the slow, typical and fast
corners, and a Verilog stub. The testbench uses its own behavioural model of the macro.

The LEF outline is 160 x 40 µm with every signal pin on the south face. Its 2,060 signal pins on
160 µm come to an average pitch of 78 nm, and the LEF fixes their layers. The macro obstructs routing
layers M1 to M7 over its whole area.

Placement and routing rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No cell is placed within 8 µm of the macro's edges.
* Only M8 and M9 power straps cross the macro. No signal is routed over it.
* T1 and the request registers are placed in the strip just south of the keep-out, so that the
  macro's data and request paths stay within their third of the period.

Supplies
~~~~~~~~

``VDD`` is fed from the top's core grid. ``VDDA`` is a separate net at the same voltage, with its own
M8/M9 straps and bump points over the macro, and is never strapped to ``VDD``, on any layer. ``VSS``
is common to the macro and the core. LVS must keep ``VDDA`` distinct from ``VDD``.

The macro draws 40 mW from ``VDD`` and 15 mW from ``VDDA`` at 1.125 GHz, and 42.7 mW and 16.0 mW at
1.2 GHz. Static IR at its pins is limited to 2.0% on each net. The quiet supply is judged twice. The
sign-off command's IR check of the top draws the macro's one power figure (40 mW, or 42.7 mW at
1.2 GHz) from every macro net, so it judges ``VDDA`` far above its own figure. The project's own
macro IR check (``make macro-ir``, with ``GRADE=1200`` for the faster grade) judges each net at its
own figure:

.. list-table::
   :header-rows: 1

   * - Net
     - 1.125 GHz
     - 1.2 GHz
   * - ``VDD``
     - 40 mW
     - 42.7 mW
   * - ``VDDA``
     - 15 mW
     - 16.0 mW
   * - ``VSS`` (returned)
     - 55 mW
     - 58.7 mW

Bump map
~~~~~~~~

The top's power grid assumes that the chip gives each rail (``VDD``, ``VSS`` and ``VDDA``) bump points
at most 50 µm apart over HACC, with ``VDD`` and ``VSS`` interleaved, and ``VDDA`` points over the
macro. Each point is modelled as a pad-sized source on the M9 strap under it. A chip bump map that is
sparser than this invalidates the IR results and must be checked again at the top.

Drop-in contract
~~~~~~~~~~~~~~~~

The real macro drops in unchanged when its views meet every item below. The stand-in views in
``views/zone_readout`` are the reference for the abstract and for the loads, and the budgets of the
specification (``doc/specification.rst``, Timing budgets and Power) set the limits. ``make
macro-accept MACRO_VIEWS=DIR`` reads ``zone_readout.lef``, ``zone_readout_ss.lib``, ``_tt.lib``,
``_ff.lib`` and the Verilog stub ``zone_readout.v`` from ``DIR`` and prints one line for each item under its id, then a verdict line.
An item whose file or figure cannot be read fails. The return latency is in no view, so LATENCY is
checked by hand against the delivered datasheet or bench model and stated with ``MACRO_LATENCY=2``.
Without it the script prints the item as MANUAL, and it counts as failed. The contract holds at
each grade, and ``GRADE=1200`` checks it at 833.3 ps (`Speed grades`_). Only the power limits
change with the grade, and the two cycles of LATENCY are 1.67 ns at 1.2 GHz.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Id
     - Item
     - Requirement
   * - OUTLINE
     - outline
     - ``MACRO zone_readout``, ``CLASS BLOCK``, origin 0 0, 160.000 x 40.000 µm
   * - PINS
     - pin names
     - exactly the stand-in's 2,060 signal pins with their directions, and the supply pins ``VDD``,
       ``VDDA`` and ``VSS``. Each Liberty corner has the same pins and marks ``clk`` as a clock.
   * - PIN-GEOM
     - pin layers and positions
     - each signal pin has the layer (M3, M5 or M7) and the rectangle of the stand-in's LEF, to
       0.5 nm
   * - STUB
     - Verilog stub
     - module ``zone_readout`` with exactly the stand-in stub's ports, each with its direction and
       its range as written (``pixel_addr[8:0]``, ``readout_data[2047:0]``). A range written the
       other way (``[0:2047]``) would reverse the lanes at the top.
   * - FACE
     - pin face
     - every signal pin on the south face, reaching at most 0.5 µm in from the edge, and none in the
       eight 2.4 µm gaps centred on x = 10 + 20k µm (8.8 to 11.2 µm, 28.8 to 31.2 µm and so on to
       148.8 to 151.2 µm). Each gap lies in line with one of the top's M7 strap pairs (two 0.544 µm
       straps 1.144 µm apart), so that no pin leaves along a strap's column. The straps end in the
       keep-out band, 3.24 and 6.57 µm south of the macro's edge, and never enter its outline.
   * - KEEP-OUT
     - keep-out
     - every pin and obstruction inside the outline, so that the top's 8 µm cell keep-out, measured
       from the outline, is enough
   * - ROUTING
     - routing over the macro
     - M1 to M7 obstructed over the whole body, except the 0.5 µm pin strip on M3, M5 and M7.
       Nothing on V8, M9 or above, no M8 obstruction over the supply stripes and no signal pin above
       M7, so that only the top's M8/M9 power crosses the macro.
   * - SUPPLY
     - supply pins
     - ``VDD`` and ``VDDA`` with ``USE POWER``, ``VSS`` with ``USE GROUND``, each covering the
       stand-in's four M8 stripes (2 µm wide from x = 0.5 to 159.5 µm, centres 3.3 µm apart in the
       order ``VDDA``, ``VDD``, ``VSS`` from y = 1.85 µm), which the top's M9 straps drop onto
   * - QUIET
     - quiet supply kept distinct
     - ``VDDA`` is a LEF pin whose shapes touch no ``VDD`` or ``VSS`` shape, and in every Liberty
       corner a power ``pg_pin`` with a voltage name and ``voltage_map`` of its own
   * - BUMPS
     - bump points
     - with the macro at its floorplan origin (70.272, 947.120 µm), every ``VDDA`` point of
       ``signoff/hacc_top_bumps.toml`` lies over the span of the macro's ``VDDA`` stripes, and
       ``VDD`` and ``VSS`` have points over the macro
   * - CORNERS
     - corners
     - Liberty at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), with ``VDD`` and
       ``VDDA`` at that voltage
   * - CLK-Q
     - clock-to-output
     - at most 580 ps at every corner, ``clk`` rising to ``readout_data`` and ``readout_valid``,
       rise and fall, at a 1 fF load
   * - CLK-Q-LOAD
     - clock-to-output under load
     - from 1 to 40 fF at most 580 ps plus the stand-in's rise with load (3 ps at 10 fF, 21 ps at
       40 fF), with an output transition at most the stand-in's (12 ps at 1 fF to 58 ps at 40 fF)
   * - CLK-Q-MIN
     - minimum clock-to-output
     - at each corner at least the stand-in's own minimum, read from its Liberty (580.0 ps at SS,
       407.7 ps at TT, 301.0 ps at FF), which is the figure that the top's hold was closed against
   * - SETUP
     - input setup
     - at most 580 ps at every corner, ``burst_req`` and ``pixel_addr`` to ``clk`` rising
   * - HOLD
     - input hold
     - at most 20 ps at every corner
   * - CAP-IN
     - input capacitance
     - ``clk`` at most 4 fF, ``burst_req`` and each ``pixel_addr`` bit at most 0.8 fF
   * - CAP-OUT
     - output load
     - ``max_capacitance`` at least 40 fF on every output
   * - SLEW-IN
     - input transition
     - ``max_transition`` at least 320 ps on every input
   * - POWER-VDD
     - digital power
     - at most 40 mW from ``VDD`` at every corner, 42.7 mW at 1.2 GHz
   * - POWER-VDDA
     - quiet power
     - at most 15 mW from ``VDDA`` at every corner, 16.0 mW at 1.2 GHz
   * - LATENCY
     - return latency and order
     - each group returned exactly 2 cycles after its capture edge, in request order, as in `Timing`_.
       One cycle more lengthens the FIFO's credit loop to 21 entries against its 20, so a burst takes
       more than 512 cycles.

The stand-in's timing does not depend on the clock's transition, so a delivered table that does is
taken at its worst entry over that axis. The power of a net is read from the Liberty as its largest
leakage figure, plus the clock pin's rise and fall energy once a cycle and every other pin's larger
energy once a cycle, at the grade's period. The stand-in carries no power in its Liberty, because
sign-off adds the macro's power on each supply net from the limits (40 mW from
``signoff/hacc_top.limits.toml``, 42.7 mW from ``signoff/hacc_top_1200.limits.toml``). Once the
delivered views are committed without power, ``MACRO_POWER_VIEWS=DIR`` points the power items at the
delivered originals, and they then also fail if the committed Liberty still carries power.

The 2,049 paths from the macro's outputs into T1 have hold fixed only as far as the stand-in's
outputs need. A macro at 60 ps at FF would need up to 241 ps more on each of them, so a faster output
is a change to HACC even when it stays above the 50 ps of the timing budgets.

Integrating the delivered macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the sensor team delivers the macro, integration proceeds as follows.

#. The delivered LEF, the three Liberty files and the Verilog stub are put in a folder under
   ``build/`` (for example ``build/zone_readout_delivery``), with the names of the stand-in's views.
#. ``make macro-accept MACRO_VIEWS=build/zone_readout_delivery MACRO_LATENCY=2`` is run while the
   stand-in is still in ``views/zone_readout``, because the geometry and load items compare with
   it. ``MACRO_LATENCY=2`` is given only once the datasheet, or the run of a delivered bench model
   (step 4), shows the two-cycle, in-order return. The same command is run again with
   ``GRADE=1200``, where the power limits are those of 1.2 GHz and the return must hold at
   833.3 ps. Every item must pass at both grades. A failed item goes back to the sensor team,
   because accepting it changes HACC. A macro that fails only CLK-Q-MIN can be taken if the top's
   hold is closed again: the top is built with the delivered views (step 5), whose hold repair then
   sees their figures, and the flat timing at FF (step 7) must show hold met on every path from the
   macro to T1. Its run record gives that slack.
#. The stand-in and its generator are moved to ``views/zone_readout_stand_in``, and
   ``MACRO_REFERENCE`` in ``flow/macro_accept.mk`` is set to that folder. The ``top-views`` rule in
   ``flow/top/top.mk`` is removed as well, because in a fresh build folder it would write the
   stand-in over the delivered views. This step and the next land as one commit, because after this
   step alone ``views/zone_readout`` holds no views and the top cannot be built.
#. The delivered files are kept unchanged in ``tests/fixtures/zone_readout``, where the project
   keeps files taken from elsewhere. The delivered LEF and stub replace ``zone_readout.lef`` and
   ``zone_readout.v`` in ``views/zone_readout``. Each Liberty file is replaced by a copy without
   its power groups, because sign-off adds the macro's power from its limits::

       for corner in ss tt ff; do
         python3 scripts/strip_liberty_power.py tests/fixtures/zone_readout/zone_readout_$corner.lib \
           views/zone_readout/zone_readout_$corner.lib
       done

   The ``[[macro]]`` entries of the four sign-off configurations (``signoff/hacc_top.toml``,
   ``signoff/hacc_slice.toml`` and their ``_1200`` twins) keep naming ``views/zone_readout``, so
   sign-off and the flow read the copies. The acceptance is run again on the committed views at
   both grades, with the power items on the originals::

       for grade in 1125 1200; do
         make macro-accept GRADE=$grade MACRO_VIEWS=views/zone_readout \
           MACRO_POWER_VIEWS=tests/fixtures/zone_readout MACRO_LATENCY=2
       done

   A bench model from the sensor team is also kept in ``tests/fixtures/zone_readout`` and does not
   replace ``tb/zone_readout.sv``. The project's model stays the model of the top's bench and of
   both ``[[macro]]`` entries, because it also checks the sequencer's requests and publishes the
   returns to the bench's package, and the two cannot be compiled together under one module name.
   The delivered model is run in a small bench of its own, which drives it with a burst's requests
   in pairs with pauses and checks that each return comes exactly 2 cycles after its capture edge,
   one a cycle and in request order. That run is the record that LATENCY is stated from.
#. The top is built again with ``make top-final top-bumps``. The views are inputs of top
   synthesis and of every layout stage after it, so their content stamps redo the top from
   synthesis to the GDS. The slice is not affected. The bump map that ``top-bumps`` writes must
   equal ``signoff/hacc_top_bumps.toml``, which sign-off checks.
#. The top is signed off at both grades as in ``make signoff`` (``signoff run
   signoff/hacc_top.toml`` and ``signoff/hacc_top_1200.toml``, each after the slice's run of its
   grade, whose report its levels check reads). The limits are left as they are. Both top limits
   files are locked, and their ``macro_mw.zone_readout`` is one figure that sign-off draws from
   every macro net. Sign-off therefore keeps 40 mW (42.7 mW at 1.2 GHz) on ``VDD``, ``VDDA`` and
   ``VSS``, and because the Liberty that it reads has no power, nothing is counted twice.
   ``TOP_IR_MW`` in ``flow/top/top.mk`` stays as well.
#. ``make flat-timing`` and ``make macro-ir`` are run on the new top at both grades (``make
   own-checks`` runs them with the other own checks, at both grades or at the one that ``GRADE``
   names). The flat timing at FF shows the hold left on the macro's paths. The macro IR check
   judges each net at its own figure (`Supplies`_), which the delivered power stays within by
   POWER-VDD and POWER-VDDA.
#. ``make handoff`` writes the new top's views and copies the committed macro views, with the
   Liberty without power, into ``build/handoff/zone_readout``. The delivered originals stay in
   ``tests/fixtures/zone_readout``.
#. A run record in ``runs/`` gives the acceptance lines, the sign-off verdict and the figures that
   moved against R010.

Slice views
-----------

The slice ``hacc_slice`` is hardened once and placed eight times. The top is built from its views:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - LEF
     - 105.354 x 216.0 µm abstract with every signal pin on the east edge, power pins on its M6
       straps, obstructions on M1 to M6 only, so the top may route M7 over it
   * - Liberty
     - slow and fast corners, timing to and from the pins with the clock's insertion delay
   * - netlist
     - the routed Verilog netlist, scan chains stitched
   * - SPEF
     - parasitics of the routed slice, for flat timing at the top
   * - GDS
     - the layout, merged into the top's GDS
   * - SDC
     - the slice's own constraints for the functional mode of each grade and the shared shift mode

The slice's port budgets are the input and output delays of its two SDCs, set by port group
(the specification's Slice port budgets). Its inputs are driven by a ``BUFx4_ASAP7_75t_L`` and its
outputs load 10 fF. In the top the slices are ``g_slice[0].u_slice`` to ``g_slice[7].u_slice``.
Slices 0 to 3 form the west column (R0) and 4 to 7 the east column (MY), each north to south in lane
order.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's SDCs give each port group its budget as input or output delay against the mean
clock arrival at the slice's registers, with the minimum (hold) delays below. Each grade has its
own functional budgets, and the shift mode's serve both (specification, section "Slice port
budgets", which gives every figure). Each side is closed against these budgets on its own. The
slice is implemented against its 1.2 GHz SDCs and signed off against the SDCs of both grades. The
top is synthesized, placed, clocked and repaired against budget views of the slice at 1.2 GHz
(``build/hacc_slice/views/hacc_slice_{ss,ff}_budget.lib``, written by
``scripts/budget_views.py``), in which every functional port arc of the slice's own views is moved
so that it equals the budget, and sign-off and flat timing then read the real views. The scan
ports keep their real arcs there, because their budgets belong to shift mode.

The table checks the budgets of one grade against both levels' sign-off runs at that grade. The
budget comes from the slice's SDC.
The clock arrival and the insertion delay and spread at the registers behind each group, and the
group's own slack, come from the slice's sign-off run. Arrival, required time and slack come from
the flat timing of both levels (``scripts/flat_timing``), at the slice pin with the least slack of
the eight copies, setup at SS and hold at FF. The two margins split that slack at the budget,
each copy's budget counted from the mean clock arrival at its own registers in the flat run, and
each is the least over every pin and copy. Times are in ps. ``make handoff`` writes the table for
both grades to ``hacc_slice/hacc_slice_budgets.txt`` and fails if any margin or slack is negative.
The table below is the hand-off's from the recorded run R038 (``make handoff HANDOFF_RUN=R038``),
with both grades. Its least margins are 7.2 ps on the slice's side, at the hold of ``scan_in``, and
21.5 ps on the top's side, at the hold of ``in_fresh``, the same at both grades because hold does
not depend on the period.

.. list-table::
   :header-rows: 1

   * - grade (MHz)
     - ports
     - mode
     - check
     - budget (SDC)
     - mean clock arrival (sign-off)
     - port registers (sign-off)
     - insertion (sign-off)
     - skew (sign-off)
     - arrival (flat)
     - required (flat)
     - slack (flat)
     - top margin (flat)
     - slice margin (flat)
     - slice slack (sign-off)
   * - 1125
     - in_valid in_group[*]
     - func
     - setup SS
     - input 519.0
     - 187.7
     - 29
     - 176.6
     - 12.5
     - 1032.0
     - 1319.5
     - 287.5
     - 131.9
     - 122.9
     - 115.1
   * - 1125
     - in_fresh[*]
     - func
     - setup SS
     - input 548.0
     - 187.7
     - 256
     - 178.4
     - 6.1
     - 1060.1
     - 1300.5
     - 240.4
     - 119.2
     - 92.6
     - 101.8
   * - 1125
     - in_shift[*] in_clear in_decay[*] in_dither[*] in_occ_mass[*] in_window[*] in_conf_min[*] rst_n
     - func
     - setup SS
     - input 570.0
     - 187.7
     - 54
     - 180.6
     - 12.9
     - 1105.2
     - 1341.4
     - 236.2
     - 103.6
     - 94.0
     - 103.8
   * - 1125
     - rec_valid rec_first collision
     - func
     - setup SS
     - output 563.0
     - 187.7
     - 3
     - 170.3
     - 0.4
     - 889.0
     - 1182.4
     - 293.4
     - 183.8
     - 95.2
     - 135.9
   * - 1125
     - rec_data[0:5,16:31]
     - func
     - setup SS
     - output 520.0
     - 187.7
     - 22
     - 187.0
     - 2.0
     - 862.8
     - 1169.8
     - 307.0
     - 138.6
     - 115.3
     - 172.7
   * - 1125
     - rec_data[6:15]
     - func
     - setup SS
     - output 445.0
     - 187.7
     - 10
     - 180.8
     - 6.0
     - 990.7
     - 1238.5
     - 247.8
     - 131.5
     - 83.2
     - 128.8
   * - 1125
     - scan_en
     - func
     - setup SS
     - input 444.4
     - 187.7
     - 4581
     - 187.7
     - 27.9
     - -
     - -
     - -
     - -
     - -
     - 99.1
   * - 1125
     - scan_in*
     - func
     - setup SS
     - input 444.4
     - 187.7
     - 4
     - 180.6
     - 11.0
     - -
     - -
     - -
     - -
     - -
     - 247.0
   * - 1125
     - scan_out*
     - func
     - setup SS
     - output 444.4
     - 187.7
     - 4
     - 181.5
     - 8.0
     - -
     - -
     - -
     - -
     - -
     - 204.9
   * - 1125
     - in_valid in_group[*]
     - func
     - hold FF
     - input 0.0
     - 109.2
     - 29
     - 104.8
     - 6.1
     - 488.3
     - 404.2
     - 84.1
     - 57.5
     - 25.2
     - 16.3
   * - 1125
     - in_fresh[*]
     - func
     - hold FF
     - input -10.0
     - 109.2
     - 256
     - 103.4
     - 5.9
     - 464.6
     - 407.8
     - 56.8
     - 21.5
     - 28.4
     - 16.5
   * - 1125
     - in_shift[*] in_clear in_decay[*] in_dither[*] in_occ_mass[*] in_window[*] in_conf_min[*] rst_n
     - func
     - hold FF
     - input 0.0
     - 109.2
     - 54
     - 105.5
     - 6.6
     - 485.2
     - 400.7
     - 84.5
     - 36.6
     - 26.0
     - 16.6
   * - 1125
     - rec_valid rec_first collision
     - func
     - hold FF
     - output 0.0
     - 109.2
     - 3
     - 101.2
     - 0.5
     - 464.3
     - 367.7
     - 96.6
     - 67.0
     - 26.9
     - 61.6
   * - 1125
     - rec_data[0:5,16:31]
     - func
     - hold FF
     - output 0.0
     - 109.2
     - 22
     - 110.1
     - 1.9
     - 464.4
     - 378.9
     - 85.5
     - 58.5
     - 17.6
     - 56.8
   * - 1125
     - rec_data[6:15]
     - func
     - hold FF
     - output 0.0
     - 109.2
     - 10
     - 102.9
     - 6.0
     - 507.4
     - 395.0
     - 112.4
     - 47.5
     - 51.6
     - 88.7
   * - 1125
     - scan_en
     - func
     - hold FF
     - input 0.0
     - 109.2
     - 4581
     - 109.2
     - 16.3
     - -
     - -
     - -
     - -
     - -
     - 24.0
   * - 1125
     - scan_in*
     - func
     - hold FF
     - input 0.0
     - 109.2
     - 4
     - 104.8
     - 9.4
     - 445.3
     - 405.2
     - 40.1
     - 25.1
     - 7.2
     - 17.5
   * - 1125
     - scan_out*
     - func
     - hold FF
     - output 0.0
     - 109.2
     - 4
     - 105.9
     - 6.8
     - 463.0
     - 391.5
     - 71.5
     - 30.7
     - 26.3
     - 64.2
   * - 1125
     - in_fresh[*]
     - shift
     - setup SS
     - input 2500.0
     - 187.7
     - 256
     - 178.4
     - 6.1
     - 1060.1
     - 5411.6
     - 4351.5
     - 2071.2
     - 2251.7
     - 2260.9
   * - 1125
     - in_valid in_group[*] in_shift[*] in_clear in_decay[*] in_dither[*] in_occ_mass[*] in_window[*] in_conf_min[*] rst_n
     - shift
     - setup SS
     - input 2500.0
     - 187.7
     - 83
     - 179.2
     - 12.9
     - 1105.2
     - 5452.5
     - 4347.3
     - 2033.6
     - 2253.0
     - 2245.2
   * - 1125
     - rec_valid rec_first collision
     - shift
     - setup SS
     - output 2500.0
     - 187.7
     - 3
     - 170.3
     - 0.4
     - 889.0
     - 5293.5
     - 4404.5
     - 2120.8
     - 2269.3
     - 2310.0
   * - 1125
     - rec_data[*]
     - shift
     - setup SS
     - output 2500.0
     - 187.7
     - 32
     - 185.1
     - 8.1
     - 990.7
     - 5349.6
     - 4358.9
     - 2118.6
     - 2139.3
     - 2184.9
   * - 1125
     - scan_en
     - shift
     - setup SS
     - input 3900.0
     - 187.7
     - 4581
     - 187.7
     - 27.9
     - 4381.8
     - 5283.1
     - 901.3
     - 171.9
     - 727.3
     - 754.6
   * - 1125
     - scan_in*
     - shift
     - setup SS
     - input 3900.0
     - 187.7
     - 4
     - 180.6
     - 11.0
     - 3879.5
     - 5453.1
     - 1573.6
     - 707.8
     - 865.8
     - 902.5
   * - 1125
     - scan_out*
     - shift
     - setup SS
     - output 3815.0
     - 187.7
     - 4
     - 181.5
     - 8.0
     - 930.1
     - 2886.2
     - 1956.1
     - 1016.0
     - 910.3
     - 945.4
   * - 1125
     - in_fresh[*]
     - shift
     - hold FF
     - input -10.0
     - 109.2
     - 256
     - 103.4
     - 5.9
     - 464.6
     - 407.8
     - 56.8
     - 21.5
     - 28.4
     - 16.5
   * - 1125
     - in_valid in_group[*] in_shift[*] in_clear in_decay[*] in_dither[*] in_occ_mass[*] in_window[*] in_conf_min[*] rst_n
     - shift
     - hold FF
     - input 0.0
     - 109.2
     - 83
     - 105.2
     - 6.6
     - 488.3
     - 404.2
     - 84.1
     - 36.6
     - 25.2
     - 16.3
   * - 1125
     - rec_valid rec_first collision
     - shift
     - hold FF
     - output 0.0
     - 109.2
     - 3
     - 101.2
     - 0.5
     - 464.3
     - 367.7
     - 96.6
     - 67.0
     - 26.9
     - 61.6
   * - 1125
     - rec_data[*]
     - shift
     - hold FF
     - output 0.0
     - 109.2
     - 32
     - 107.9
     - 9.0
     - 464.4
     - 378.9
     - 85.5
     - 47.5
     - 17.6
     - 56.8
   * - 1125
     - scan_en
     - shift
     - hold FF
     - input 0.0
     - 109.2
     - 4581
     - 109.2
     - 16.3
     - 565.7
     - 413.9
     - 151.8
     - 132.2
     - 18.3
     - 24.0
   * - 1125
     - scan_in*
     - shift
     - hold FF
     - input 0.0
     - 109.2
     - 4
     - 104.8
     - 9.4
     - 445.3
     - 405.2
     - 40.1
     - 25.1
     - 7.2
     - 17.5
   * - 1125
     - scan_out*
     - shift
     - hold FF
     - output 0.0
     - 109.2
     - 4
     - 105.9
     - 6.8
     - 463.0
     - 391.5
     - 71.5
     - 30.7
     - 26.3
     - 64.2
   * - 1200
     - in_valid in_group[*]
     - func
     - setup SS
     - input 491.0
     - 187.7
     - 29
     - 176.6
     - 12.5
     - 1032.0
     - 1263.9
     - 231.9
     - 103.9
     - 95.3
     - 87.5
   * - 1200
     - in_fresh[*]
     - func
     - setup SS
     - input 520.0
     - 187.7
     - 256
     - 178.4
     - 6.1
     - 1060.1
     - 1244.9
     - 184.8
     - 91.2
     - 65.0
     - 74.2
   * - 1200
     - in_shift[*] in_clear in_decay[*] in_dither[*] in_occ_mass[*] in_window[*] in_conf_min[*] rst_n
     - func
     - setup SS
     - input 542.0
     - 187.7
     - 54
     - 180.6
     - 12.9
     - 1105.2
     - 1285.8
     - 180.6
     - 75.6
     - 66.4
     - 76.2
   * - 1200
     - rec_valid rec_first collision
     - func
     - setup SS
     - output 535.0
     - 187.7
     - 3
     - 170.3
     - 0.4
     - 889.0
     - 1126.8
     - 237.8
     - 155.8
     - 67.6
     - 108.3
   * - 1200
     - rec_data[0:5,16:31]
     - func
     - setup SS
     - output 492.0
     - 187.7
     - 22
     - 187.0
     - 2.0
     - 862.8
     - 1114.2
     - 251.4
     - 110.6
     - 87.7
     - 145.1
   * - 1200
     - rec_data[6:15]
     - func
     - setup SS
     - output 417.0
     - 187.7
     - 10
     - 180.8
     - 6.0
     - 990.7
     - 1182.9
     - 192.2
     - 103.5
     - 55.6
     - 101.2
   * - 1200
     - scan_en
     - func
     - setup SS
     - input 416.7
     - 187.7
     - 4581
     - 187.7
     - 27.9
     - -
     - -
     - -
     - -
     - -
     - 71.2
   * - 1200
     - scan_in*
     - func
     - setup SS
     - input 416.7
     - 187.7
     - 4
     - 180.6
     - 11.0
     - -
     - -
     - -
     - -
     - -
     - 219.1
   * - 1200
     - scan_out*
     - func
     - setup SS
     - output 416.7
     - 187.7
     - 4
     - 181.5
     - 8.0
     - -
     - -
     - -
     - -
     - -
     - 177.0
   * - 1200
     - in_valid in_group[*]
     - func
     - hold FF
     - input 0.0
     - 109.2
     - 29
     - 104.8
     - 6.1
     - 488.3
     - 404.2
     - 84.1
     - 57.5
     - 25.2
     - 16.3
   * - 1200
     - in_fresh[*]
     - func
     - hold FF
     - input -10.0
     - 109.2
     - 256
     - 103.4
     - 5.9
     - 464.6
     - 407.8
     - 56.8
     - 21.5
     - 28.4
     - 16.5
   * - 1200
     - in_shift[*] in_clear in_decay[*] in_dither[*] in_occ_mass[*] in_window[*] in_conf_min[*] rst_n
     - func
     - hold FF
     - input 0.0
     - 109.2
     - 54
     - 105.5
     - 6.6
     - 485.2
     - 400.7
     - 84.5
     - 36.6
     - 26.0
     - 16.6
   * - 1200
     - rec_valid rec_first collision
     - func
     - hold FF
     - output 0.0
     - 109.2
     - 3
     - 101.2
     - 0.5
     - 464.3
     - 367.7
     - 96.6
     - 67.0
     - 26.9
     - 61.6
   * - 1200
     - rec_data[0:5,16:31]
     - func
     - hold FF
     - output 0.0
     - 109.2
     - 22
     - 110.1
     - 1.9
     - 464.4
     - 378.9
     - 85.5
     - 58.5
     - 17.6
     - 56.8
   * - 1200
     - rec_data[6:15]
     - func
     - hold FF
     - output 0.0
     - 109.2
     - 10
     - 102.9
     - 6.0
     - 507.4
     - 395.0
     - 112.4
     - 47.5
     - 51.6
     - 88.7
   * - 1200
     - scan_en
     - func
     - hold FF
     - input 0.0
     - 109.2
     - 4581
     - 109.2
     - 16.3
     - -
     - -
     - -
     - -
     - -
     - 24.0
   * - 1200
     - scan_in*
     - func
     - hold FF
     - input 0.0
     - 109.2
     - 4
     - 104.8
     - 9.4
     - 445.3
     - 405.2
     - 40.1
     - 25.1
     - 7.2
     - 17.5
   * - 1200
     - scan_out*
     - func
     - hold FF
     - output 0.0
     - 109.2
     - 4
     - 105.9
     - 6.8
     - 463.0
     - 391.5
     - 71.5
     - 30.7
     - 26.3
     - 64.2
   * - 1200
     - in_fresh[*]
     - shift
     - setup SS
     - input 2500.0
     - 187.7
     - 256
     - 178.4
     - 6.1
     - 1060.1
     - 5411.6
     - 4351.5
     - 2071.2
     - 2251.7
     - 2260.9
   * - 1200
     - in_valid in_group[*] in_shift[*] in_clear in_decay[*] in_dither[*] in_occ_mass[*] in_window[*] in_conf_min[*] rst_n
     - shift
     - setup SS
     - input 2500.0
     - 187.7
     - 83
     - 179.2
     - 12.9
     - 1105.2
     - 5452.5
     - 4347.3
     - 2033.6
     - 2253.0
     - 2245.2
   * - 1200
     - rec_valid rec_first collision
     - shift
     - setup SS
     - output 2500.0
     - 187.7
     - 3
     - 170.3
     - 0.4
     - 889.0
     - 5293.5
     - 4404.5
     - 2120.8
     - 2269.3
     - 2310.0
   * - 1200
     - rec_data[*]
     - shift
     - setup SS
     - output 2500.0
     - 187.7
     - 32
     - 185.1
     - 8.1
     - 990.7
     - 5349.6
     - 4358.9
     - 2118.6
     - 2139.3
     - 2184.9
   * - 1200
     - scan_en
     - shift
     - setup SS
     - input 3900.0
     - 187.7
     - 4581
     - 187.7
     - 27.9
     - 4381.8
     - 5283.1
     - 901.3
     - 171.9
     - 727.3
     - 754.6
   * - 1200
     - scan_in*
     - shift
     - setup SS
     - input 3900.0
     - 187.7
     - 4
     - 180.6
     - 11.0
     - 3879.5
     - 5453.1
     - 1573.6
     - 707.8
     - 865.8
     - 902.5
   * - 1200
     - scan_out*
     - shift
     - setup SS
     - output 3815.0
     - 187.7
     - 4
     - 181.5
     - 8.0
     - 930.1
     - 2886.2
     - 1956.1
     - 1016.0
     - 910.3
     - 945.4
   * - 1200
     - in_fresh[*]
     - shift
     - hold FF
     - input -10.0
     - 109.2
     - 256
     - 103.4
     - 5.9
     - 464.6
     - 407.8
     - 56.8
     - 21.5
     - 28.4
     - 16.5
   * - 1200
     - in_valid in_group[*] in_shift[*] in_clear in_decay[*] in_dither[*] in_occ_mass[*] in_window[*] in_conf_min[*] rst_n
     - shift
     - hold FF
     - input 0.0
     - 109.2
     - 83
     - 105.2
     - 6.6
     - 488.3
     - 404.2
     - 84.1
     - 36.6
     - 25.2
     - 16.3
   * - 1200
     - rec_valid rec_first collision
     - shift
     - hold FF
     - output 0.0
     - 109.2
     - 3
     - 101.2
     - 0.5
     - 464.3
     - 367.7
     - 96.6
     - 67.0
     - 26.9
     - 61.6
   * - 1200
     - rec_data[*]
     - shift
     - hold FF
     - output 0.0
     - 109.2
     - 32
     - 107.9
     - 9.0
     - 464.4
     - 378.9
     - 85.5
     - 47.5
     - 17.6
     - 56.8
   * - 1200
     - scan_en
     - shift
     - hold FF
     - input 0.0
     - 109.2
     - 4581
     - 109.2
     - 16.3
     - 565.7
     - 413.9
     - 151.8
     - 132.2
     - 18.3
     - 24.0
   * - 1200
     - scan_in*
     - shift
     - hold FF
     - input 0.0
     - 109.2
     - 4
     - 104.8
     - 9.4
     - 445.3
     - 405.2
     - 40.1
     - 25.1
     - 7.2
     - 17.5
   * - 1200
     - scan_out*
     - shift
     - hold FF
     - output 0.0
     - 109.2
     - 4
     - 105.9
     - 6.8
     - 463.0
     - 391.5
     - 71.5
     - 30.7
     - 26.3
     - 64.2

In that run every margin that the flat run measures is positive, on both sides, in every group,
mode and corner, so either level can be changed and closed against the budgets alone: the slice
against its SDCs, the top against the budget views. The hand-off fails unless this holds at both
grades, and it fails a group that has no flat path where the top's SDC times one. Flat timing
(``make flat-timing``) stays a check of the pair, not a cover for a budget. In functional mode the
top's SDC holds ``scan_en`` low, so ``scan_en`` has no path there at all, and it leaves the other
scan ports' setup to the shift mode; those rows show only the slice's own slack, which its run
times against half the period. In shift mode the top times ``scan_en`` against both clocks, and its
rows give 171.9 ps (top) and 727.3 ps (slice) of setup margin and 132.2 ps and 18.3 ps of hold
margin.

Hand-off files
--------------

``make handoff`` runs after sign-off and gathers the files below in ``build/handoff``. It writes
``MANIFEST.txt`` beside them with each file's size and sha1, the commit (with a note if the tree
was dirty) and the run, which ``HANDOFF_RUN`` names. Every file of a release is made by its release
run, from the layouts that its sign-off passed (see the README's release table).

.. list-table::
   :header-rows: 1

   * - File
     - Content and use
   * - ``hacc_slice/hacc_slice.odb``, ``hacc_top/hacc_top.odb``
     - routed database (the flow's ``6_final.odb``), which only the layout tool reads back
   * - ``hacc_slice/hacc_slice.def``, ``hacc_top/hacc_top.def``
     - routed layout as DEF, which OpenROAD and sign-off read
   * - ``hacc_slice/hacc_slice.gds``, ``hacc_top/hacc_top.gds``
     - layout for the chip's GDS merge, the top with the slices merged in
   * - ``hacc_slice/hacc_slice.lef``, ``hacc_top/hacc_top.lef``
     - LEF abstracts for placement and routing
   * - ``*_ss.lib``, ``*_tt.lib``, ``*_ff.lib``
     - Liberty models of each level at the slow, typical and fast corners
   * - ``hacc_slice/hacc_slice.v``, ``hacc_top/hacc_top.v``
     - routed netlists with the scan chains stitched
   * - ``hacc_slice/hacc_slice.spef``, ``hacc_top/hacc_top.spef``
     - parasitics of each routed level, for flat timing
   * - ``hacc_slice/*.sdc``, ``hacc_top/*.sdc``
     - constraints of each level by grade and mode (`Speed grades`_)
   * - ``zone_readout/``
     - the readout macro's black-box LEF, Liberty at three corners and Verilog stub
   * - ``hacc_slice/hacc_slice_budgets.txt``, ``reports/hacc_slice_budgets.rst``
     - the slice port budgets above, for both grades
   * - ``hacc_slice/hacc_slice_ss_budget.lib``, ``hacc_slice/hacc_slice_ff_budget.lib``
     - budget views of the slice at 1.2 GHz, against which the top is synthesized and laid out
   * - ``reports/SPEED/flat_summary.txt``
     - flat timing slack of both levels by mode and corner, with the worst paths through the slice pins
   * - ``reports/SPEED/flat_MODE_CHECK_classes.txt``
     - flat timing by path class (inside a slice, top to slice, slice to top, inside the top, ports,
       readout macro pins), setup at SS and hold at FF, with the worst slack, the endpoint count and
       the worst five paths of each class. Each endpoint counts once, in the class of its worst path.
   * - ``reports/SPEED/flat_MODE_CHECK_paths.rpt``
     - full reports of the worst three paths of each class
   * - ``reports/SPEED/flat_MODE_CHECK_slice_pins.txt``
     - arrival and required time at every slice pin by port group, for the copy with the least slack
   * - ``reports/SPEED/ir_summary.txt``
     - static IR drop of both levels per supply net with its location, and at the readout macro's pins
       from sign-off (the grade's one figure on every net) and from the own check (each net at its
       own figure, see `Supplies`_)
   * - ``reports/SPEED/hacc_top_ir_VDD.png``, ``reports/SPEED/hacc_top_ir_VSS.png``
     - maps of the top's drop, 2 µm a pixel, with a colour bar from no drop to the worst

``SPEED`` is ``1125MHz`` or ``1200MHz``, and each folder holds the reports of that grade's sign-off
runs. The release note is copied to ``release_note.rst``.

The reports read ``build/signoff`` and the own checks that sign-off runs after it. Flat timing is
run again when the netlists, parasitics or its scripts are newer than its log. The macro IR check
is not, because it takes about 25 minutes, so ``make macro-ir`` must have run on the same layout.

Spare cells
-----------

Both levels contain groups of spare cells, so that a logic fix found late can be made in the metal
layers alone. Each slice has 32 groups on an 18 µm grid over its logic, clear of the SRAMs and their
pin channels. The top has 80 on a 26.5 µm grid along the spine and in the south strip, clear of the
slices, the channels between them, the readout macro's keep-out and the landing strip. At both
levels a group holds ``INVx2``, ``BUFx2``, ``AO21x1``, ``AO22x1``, ``XOR2x1`` and ``DFFHQNx1``. The
slice's groups add ``NAND2x2``, ``NOR2x2`` and ``OR5x2`` (from release 1.3), where the top's have
``NAND2x1``, ``NOR2x1`` and ``OA21x2``. Every cell is LVT, with every input on the net of its own
``TIELOx1`` and every output open. Two neighbouring slice groups build a zero test of ten inputs in
two levels (two ``OR5x2`` and a ``NOR2x2``), which the x1 spares of release 1.2 could not do in
time. The flop's clock pin is on ``clk``, so it is already a sink of the clock tree. Instances are
named ``spare_gN_KIND`` (``spare_g12_nand2``), and the tie cell ``spare_gN_tielo`` drives the net
``spare_gN_tie``. The specification gives the grid in full (``doc/specification.rst``, Spare cells).

A metal-only ECO starts from the level's final layout, fill and taps in, and changes no cell and
no placement. Release 1.2 was an ECO on release 1.1's layouts, metal-only at the top. Its flow
(``flow/eco``, with each level's patch in ``eco/``) stays in release 1.2's commit c42427b. Release
1.3's layouts are built afresh from the RTL and its tree has no ECO stage, so an ECO on them starts
by bringing that flow back. Every ECO layout must then pass sign-off at both grades. The flow's
steps are:

#. Read the slack on the base where the fix taps it (``make slice-eco-probe``, ``make
   top-eco-probe`` with the level's probe file in ``eco/``), and pick the groups nearest to the
   fix's nets from that. A 2:1 multiplexer is the group's ``AO22x1`` with its inverter on the select.
#. Write the patch as calls of ``eco_connect`` (a spare pin to a net, taking an input off
   ``spare_gN_tie``), ``eco_new_net`` and ``eco_move`` (a load onto a spare's output). Inputs left
   over stay tied. A used flop takes its D input and ``QN``.
#. ``make slice-eco`` or ``make top-eco`` applies it to the final DEF, routes only the changed nets
   on M2 to M4 with every other wire held, splices them into the DEF, runs the router's check and
   the flow's final report and GDS stream on the result.
#. Sign off the level with a ``[frozen]`` table whose start is the base's final DEF, keeping
   ``base_layers``, the pins, the outline and the clock tree, and listing the layers that must not
   change. No exception is needed for the spare cells.

When no tree of spare cells meets timing, as at the slice in release 1.2, the patch adds cells with
``eco_add_cell`` on sites that filler cells hold (``ECO_PLACEMENT = 1``), and the frozen table keeps
``placement`` in place of ``base_layers``.

As an example, a fix that makes a register take ``new_data`` in place of its old input ``old_data``
while ``sel`` is high cuts the register's D input from ``old_data`` and drives it from the nearest
group's ``AO22x1``. ``sel`` goes to ``A1`` and to the group's inverter, ``new_data`` to ``A2``, the
inverter's output to ``B1`` and ``old_data`` to ``B2``. The other cells of the group stay tied.

A fix inside the slice changes its master, so all eight copies take it, and the top is checked
again with the slice's new views.

Neighbours
----------

Host
~~~~

* Use CTRL.CLEAR for the first burst after power-up and after every core reset.
* Write the frame number of each burst into CTRL.FRAME together with START, and give the same number
  to the motion estimator.
* Wait for STATUS.BUSY = 0 before the next START. A START written while BUSY = 1 is ignored.
* After a core reset, wait for STATUS.CORE_RESET = 0 before starting a burst.
* A transfer may start in the first ``hclk`` cycle after ``hresetn`` rises. It gets one wait state,
  because the slave's registers leave their reset one cycle later, and is then served.
* Hold ``rst_n`` low for at least 8 ``clk`` periods (7.1 ns at 1.125 GHz, 6.7 ns at 1.2 GHz, so
  7.1 ns serves both grades) and ``hresetn`` for at least two ``hclk`` periods (4.0 ns), and keep
  ``test_mode`` and ``scan_en`` at 0 in functional mode.

Point-cloud engine
~~~~~~~~~~~~~~~~~~

The engine takes depth words with ``depth_valid`` and ``depth_ready``. It must restart its pixel count
on every word with ``depth_first``. That word is group 0, and the n-th word after it is group n. A
core reset can cut a burst short, and the next burst starts again at group 0, so counting words alone
would shift every later pixel. Word g, lane s, is the pixel at row g[8:3], column 8s + g[2:0] of the
zone. Holding ``depth_ready`` high keeps the merge at 512 cycles a burst.

A record's confidence counts the consecutive bursts in which the pixel's own fresh counts showed
the echo where the block shift predicted it: at least CONF_MIN counts in the three bins around the
predicted bin, and the merged peak within one bin of it. The count restarts at 0 in the first burst
that misses, so a target that has left, or a stray count that the history keeps at DECAY k = 0,
reads confidence 0 from the next burst on, while its peak count may still show the decaying history.
The engine can therefore take a point with confidence at least c as a target seen in the last c
bursts in a row. The record carries at most 15, and the history keeps counting to 255. The peak
count (bits [15:6]) still says how strong the merged history is.

For example, with CONF_MIN at its reset value 7, a target of about 40 photons a burst at depth 332
reads confidence 1, 2, 3 and so on from its second burst. When it leaves in burst 20, the record of
burst 20 reads confidence 0 with a peak count that falls over the following bursts at k = 3.

The host sets CONF_MIN (offset 0x018) from the background it expects. The reset value 7 rejects up
to 2 background counts a bin, the most that the workload gives a non-empty pixel, since three bins
of such background sum to at most 6. A darker scene can use a lower value so that weak targets are
tracked, down to 1, and a bright one a higher value. 0 acts as 1, and any value from 766 up keeps
every confidence at 0. Like DECAY, OCC_MASS and WINDOW, the value is taken at START, so a write
during a burst applies from the next one. The rule is given in the specification, section "Peak,
confidence and metadata".

Motion estimator
~~~~~~~~~~~~~~~~

The estimator sends the table for frame F as eight beats of 64 bits, each with its beat index and
the frame number F in the spare bits. F is the number that the host writes into CTRL.FRAME for that
burst, not a count of the estimator's own, because a core reset restarts HACC's frame count. The
table's last beat must be taken at least 3 cycles before group 0 of burst F reaches T1, or the burst
runs without shifts. While ``depth_ready`` is high, that point is 14 cycles before burst F's
``depth_first`` word is offered. A table completed before the host writes START for burst F is
always in time. A table that misses its burst is dropped two cycles after that burst's group 0
reaches T1, and from then on HACC takes and discards every beat for a frame that is not ahead of F,
so the port stays open for the table of F + 1.

The host must advance CTRL.FRAME by 1 to 7 (modulo 16) from one burst to the next, normally by 1,
and the estimator must send only the table for the frame that the host has announced for the next
burst. A frame that does not advance so (from 14 to 6, or 14 to 14) is not ahead of the last switched
frame, so its table is discarded and that burst runs without shifts. A table for a frame further
ahead than the next burst waits in the shadow and closes the port for the tables in between.

After a core reset HACC discards every beat until the first burst's group 0 has returned, and that
burst runs without shifts, which costs nothing because it must use CLEAR. The estimator therefore
sends nothing from before the reset again, and starts with the table for the second burst after the
reset once the first burst's ``depth_first`` word has been offered at the depth port. That word must
therefore reach the estimator, or the host must tell it. A table started before that word may lose its
first beats, and the second burst then runs without shifts and sets NOSHIFT.

Resets and test mode
--------------------

``rst_n`` must be held low for at least 8 ``clk`` periods (7.1 ns at 1.125 GHz, 6.7 ns at 1.2 GHz).
HACC itself needs fewer, because
its record spine holds off the slices' late records and the core's reset is reported to ``hclk``
through a handshake. The 8 periods keep both effects covered with margin: they hold the top in reset
beyond the two extra edges of the slices' reset path and span more than two ``hclk`` periods plus the
synchronizer. ``hresetn`` needs only two ``hclk`` periods (4.0 ns).

At power-up both resets must be applied. From power-up until the third rising edge of ``clk`` with
``rst_n`` low, ``burst_req``, ``depth_valid``, ``depth_first`` and ``shift_ready`` are undefined. The
point-cloud engine and the motion estimator must hold their side of the depth and shift ports in reset
until that edge, so that neither takes a word or counts a beat as taken. STATUS.BUSY and the START
crossing in ``hclk`` are cleared by the core reset and not by ``hresetn``, so the host must not rely on
``hresetn`` alone at power-up.

After scan capture the request register holds pattern data, and the ``test_mode`` gate passes it to
the macro as soon as ``test_mode`` falls. Test mode is therefore left in this order:

#. ``scan_en`` falls.
#. ``rst_n`` is held low for at least 8 ``clk`` edges with ``test_mode`` still 1, and ``hresetn`` is
   applied as well, because the ``hclk`` registers also hold pattern data.
#. ``test_mode`` falls.
#. ``rst_n`` and ``hresetn`` are released as after power-up.
