R034: release 1.4's first layouts
=================================

Release 1.4 changes the slice's confidence rule (specification, section "Peak, confidence and
metadata") and carries the new CONF_MIN setting from the register file to the slices. Both levels
were laid out from the changed RTL with the floorplan, grid, clock tree and spares of release 1.3,
``make slice-final slice-views`` and then ``make top-final top-bumps`` at THREADS=8 (1 min 13 s and
3 min 24 s). Each layout was timed by ``signoff run --only slack,electrical`` with its 1.2 GHz
configuration, and both levels flat by ``make flat-timing FLAT_GRADE=1200`` on those runs'
parasitics.

Synthesis
---------

The slice grew by 60 registers: 50 carry CONF_MIN from S0 to the merge stage beside WINDOW, and 10
hold the window sum at e7. The top grew by 80, ten for each copy of CONF_MIN on its way from the
register file to T2.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.3 (7836ac6)
     - Release 1.4 (e028755)
   * - slice cells, registers, area (synthesis estimate)
     - 18,326, 4,521, 11,049.0 um2
     - 18,682, 4,581, 11,101.1 um2
   * - top cells, registers, area (own logic)
     - 22,045, 11,658, 107,134.7 um2
     - 22,210, 11,738, 107,748.2 um2

The slice has 52.1 um2 more synthesized area, well inside the about 208 um2 that its outline keeps
before it steps past the locked 23,000 um2. The floorplan derives a die of 105.678 x 216.0 um
(22,826 um2) against release 1.3's 105.408 x 216.0 um (22,768 um2), with the same 98 row steps.

The slice
---------

The first slice layout was kept. Sign-off's slack check at 1.2 GHz read setup +39.8 ps and hold
+14.2 ps (release 1.3, R033: +42.4 and +13.5 ps), with the electrical check passing. The new
term's own paths, read by ``scripts/confidence_paths.tcl`` on that run's database and slow-corner
parasitics:

.. code-block:: text

    merge_window_sum[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  968.92  916.96   51.96 (MET)
    select_confidence_allowed$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  951.79  638.72  313.06 (MET)

The first is the selection by ``h2_target`` and the sum of three counts (+52.0 ps), the second the
comparison with CONF_MIN into the select stage (+313.1 ps). ``select_confidence_allowed`` itself
is limited by the occlusion decision, as in release 1.3 (+73.7 ps). The final peak comparison is
unchanged.

The top
-------

Three tries, each judged at sign-off's slack check at 1.2 GHz, in ps:

.. list-table::
   :header-rows: 1

   * - Try
     - Route ECO margin and setup guard
     - Delay cells put in by the route ECO
     - Setup
     - Hold
     - Worst hold endpoint
   * - a
     - 22, 60 (release 1.3's)
     - 2,337 + 28
     - +42.4
     - +15.2
     - ``u_south_fifo.g_store[7].word[109]`` SI, a scan hop of the depth FIFO
   * - b
     - 27, 60
     - 4,969 + 407 + 1
     - +42.8
     - +15.7
     - ``u_south_fifo.stored[2]`` D from ``depth_ready``
   * - c
     - 27, 50
     - 4,971 + 407 + 1
     - +42.5
     - +19.7
     - ``u_south_fifo.g_store[13].word[57]`` SI

In try a the router's extraction read the FIFO's scan hops at 21.6 ps or more after the ECO, and
sign-off read five of them at 15.2 to 16.0 ps, behind the gated clocks of the store words. Release
1.3 read its worst hold at 19.7 ps on the same kind of hop. A margin of 27 ps puts one BUFx2 on
every endpoint that the router reads under it, which covers that gap, and the scan hops moved to
19.7 ps and above. That left ``depth_ready``'s path to one count register of the FIFO at 15.7 ps.
It kept 63.7 ps of setup there at SS, while the router read it under the 60 ps guard, so the ECO
skipped it. At 50 ps it takes one delay cell and keeps about 45 ps of setup. Try c reads hold
+19.733 ps against release 1.3's +19.715 ps, and flat timing at 1.2 GHz read:

.. code-block:: text

     mode  corner  setup WNS  setup TNS  worst hold  hold TNS ...
     func      SS       33.8        0.0        36.4       0.0
     func      FF      193.0        0.0        14.4       0.0
    shift      SS      597.0        0.0        36.4       0.0
    shift      FF      718.6        0.0        14.4       0.0
    FLAT TIMING PASS

Release 1.3's flat figures were +31.6 ps setup and +14.0 ps hold (R033). Commit bb34689 sets the
top's margin and guard to try c's values. The extra delay cells cost area and some power, which the
recorded run measures. A fresh clone of 3d44cda rebuilt both layouts in 4 min 31 s with the same
final DEFs (SHA-256 639a860af8e8 for the slice, cae996fdcb61 for the top).
