R012: the top after the RTL fixes, with a route ECO
===================================================

Four serious review findings changed the top's RTL after the freeze: S18 and S19 (commit 661ed34) and
S26 and S28 (commit 87f8a06), all in the shift shadow and the bridge. The slice's sources did not
change, so its layout and its whole sign-off of R010 stand. We rebuilt the top by ``make top-final
top-bumps`` in a clean checkout with the slice's R010 build copied in (8 threads), read the sign-off
command's timing, electrical and placement checks on it, and ran the flat timing script.

The first build, at 661ed34, failed one check::

    FAIL  electrical   11 of 13 items passed, 285 s
            fail slew/shift/SS: 1 pins over; worst rebuffer2544/Y 0.3517 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 287 s

The net is ``scan_out[21]``, 418 um from its last repeater to the south port, routed in M7 jogs with
many vias. The flow's own final report read 0.341 ns there. The repairs before routing judge each wire
from the global route and had it under the limit. The same layout also lost hold on one T1 scan hop,
from the clock tree stage's 10 ps to 5.6 ps, which set the flat hold figure below R009's 9.3 ps.

The fix is a route ECO in the detailed route stage (``flow/top/route_eco.tcl``, commits 1d40cff and
e4057b0). It extracts the routed nets, and if a net is over a slew or capacitance limit or an endpoint
is below the flow's 10 ps hold margin, it saves the database, locks every placed cell, buffers or adds
delay with the resizer, legalizes only the new cells and routes the changed nets again. On the layout
of 661ed34 it added one buffer for the slew and 2,937 delay buffers, and left no slew miss and hold at
12.4 ps. On the final RTL of 87f8a06 (built at e4057b0)::

    route ECO: 0 slew or capacitance violations, worst hold 5.4 after routing
    route ECO: 3305 cells added or resized
    route ECO: 0 slew or capacitance violations, worst hold 12.5 after the ECO

The router reported 0 violations and 0 antenna violations after the ECO. The sign-off command on that
layout (``--only size,placement,slack,electrical,corners,power,constrained,exceptions,routing,bench
--record -j 10``, then ``--only power --record`` with the slice's run in place, since the first pass
counted the top's power alone)::

    PASS  size         2 of 2 items passed, 58 s
    PASS  placement    4 of 4 items passed, 108 s
    PASS  electrical   13 of 13 items passed, 349 s
    PASS  slack        36 of 36 items passed, 354 s
    PASS  corners      11 of 11 items passed, 354 s
    PASS  power        4 of 4 items passed, 522 s
    PASS  constrained  19 of 19 items passed, 692 s
    PASS  routing      6 of 6 items passed, 2817 s

The record pass rewrote the top's rows of ``runs/signoff.csv``, which the release run compares.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - R010 (6439942)
     - R012 (e4057b0)
   * - Setup WNS, func SS / shift SS
     - +34.7 ps / +679.6 ps
     - +39.0 ps / +651.9 ps
   * - Hold WNS, func FF / shift FF
     - +5.2 ps / +5.2 ps
     - +12.4 ps / +12.4 ps
   * - Flat setup / hold, func
     - +28.3 ps / +9.3 ps (R009)
     - +24.7 ps / +9.3 ps
   * - Cells synthesized / placed
     - 21,986 / 53,632
     - 21,944 / 58,971
   * - Registers
     - 11,654
     - 11,658
   * - Cell area (no fill, taps or macros)
     - 8,087 um2
     - 8,473 um2
   * - Wire length
     - 1,980,756 um
     - 1,981,494 um

The worst paths before and after:

.. list-table::
   :header-rows: 1

   * - Check
     - R010
     - R012
   * - setup, func SS
     - +34.7 ps, ``u_readout`` to ``u_north_capture.g_lane[7].u_gate`` (clock gate enable)
     - +39.0 ps, ``u_readout`` to ``u_north_capture.u_tag_gate`` (clock gate enable)
   * - hold, FF
     - +5.2 ps, ``depth_ready`` to ``u_south_fifo.stored[0]``
     - +12.4 ps, ``haddr[4]`` to ``u_south_regs.data_reg[2]``
   * - flat hold, func FF
     - +9.3 ps, inside a slice (``peak_window[11]`` to ``merge_window[13]``, scan in)
     - +9.3 ps, the same slice path; the top's worst is +13.4 ps (a T1 scan hop)
   * - flat setup, func SS
     - +28.3 ps, inside a slice (``merge_stored_sums[178]``)
     - +24.7 ps, ``shift_data[6]`` to the shadow's row 0 clock gate enable

The sign-off margins of R010 are kept at both levels: setup at SS and hold at FF at the top rose, the
slice is unchanged, and flat hold stays at +9.3 ps. Flat setup fell by 3.6 ps on a port path. It
starts at the port's budget against the mean clock arrival (708 ps) and ends at a clock gate, whose
clock arrives 195 ps earlier, and it carries five hold buffers that the port's hold needs. The top's
own sign-off puts this path above its worst of +39.0 ps. No constraint was changed.

The S18 fix adds a switch-seen term to the shadow's store enable, and the S26 fix a 4-bit counter in
the bridge, which the register count shows. 3,305 delay buffers of the ECO account for most of the
placed-cell growth; the flow's hold repairs before routing put in 13,002 (8,086 and 4,916), against about
10,600 in R010.

Not run in R012: the whole sign-off (DRC, LVS, IR, equivalence, crossings and the rest), the own checks
other than flat timing, and the hand-off. The release run R013 runs them.
