R037: the mended AHB reset and scan_en timed in shift mode
==========================================================

Two changes went into one new layout of the top. The AHB-Lite slave now samples ``hresetn`` with
each address phase and holds a transfer taken while its synchronized reset still lasts, so the
first two ``hclk`` cycles after the pin rises are served. Before, ``bus_rst_n`` stayed low for two
more edges and the slave answered those transfers with ``hreadyout`` 1 and OKAY without any effect
(an ID read gave 0, a WINDOW write was lost, a START never ran). And the top's shift-mode SDCs no
longer hold ``scan_en`` at 1, so setup, hold, slew and the slice budgets see its tree. The slice
SDCs give ``scan_en`` a port group of its own with the old values.

Each try below was laid out in a scratch tree (``make slice-final slice-views top-final top-bumps
THREADS=8``, about 4.5 minutes) and judged by ``signoff run signoff/hacc_top_1200.toml --only`` with
the groups named, at the 1.2 GHz grade. The slice's final DEF stayed release 1.4's (639a860af8e8) in
every try, since its SDC changed only in how the ports are grouped.

Try a: scan_en free in shift mode
---------------------------------

Top DEF d2f08d1035c6. ``scan_en`` got the shift budget against both clocks (``-add_delay``), and
two false paths cut the launches against one clock that reach the other clock's registers.

.. code-block:: text

    PASS  crossings    9 of 9 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        35 of 36 items passed
            fail hold/shift/FF: -0.00069 ns (at least 0), scan_en to u_south_regs.data_valid$_SDFFE_PP0P_/SE

The crossing list's new entry for ``hresetn`` (scheme other, to the address phase registers) was
taken. Once ``scan_en`` switches, sign-off wants a buffer at its port, and the port's net drove the
new address phase register's scan enable directly, without any repair having seen that path: the
layout's SDC holds ``scan_en`` at 0. The other groups of this run were not read, because the next
layout overwrote its inputs.

Fix: in the top's clock tree hook, ``scan_en`` gets a port buffer (BUFx12f, kept), and from there on
the repairs see the shift mode's hold terms for it (``unset_case_analysis`` and a minimum delay of 0
against both clocks). The route ECO then puts 7,292 delay cells in (R036's layout: 5,379), because
it now also holds the scan enables to its 27 ps margin.

Try b: port buffer and scan_en hold in the flow
-----------------------------------------------

Top DEF fd18360c6cd8.

.. code-block:: text

    PASS  crossings    9 of 9 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  exceptions   3 of 3 items passed
    FAIL  constrained  18 of 19 items passed
            fail crossings/shift: clk to hclk: no bound on the paths to u_south_bridge.busy$_DFFE_PP_/SE,
            u_south_bridge.cadence_set$_DFF_P_/SE and 167 more; hclk to clk: no bound on the paths to
            g_slice[0].u_slice/scan_en, g_slice[1].u_slice/scan_en and 11640 more
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed

The false paths left those launches with no bound, which the command does not allow between clocks.
A bound of one core period cannot hold them either, because the 2.0 ns input budget counts in their
arrival. Fix: the shift-mode crossing bounds start at the registers (``-from [all_registers -clock
clk]``), so a launch of ``scan_en`` against one clock is timed at the other clock's registers as an
ordinary path of the shift period, which both clocks have in that mode.

Try c: crossing bounds from the registers
-----------------------------------------

The same layout, with the SDC of the fix:

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    figures: period_ns=0.8333 setup_slack_ns=0.022127 hold_slack_ns=0.022063 exceptions=15 excepted_endpoints=12153

.. list-table:: The top at 833.3 ps against R036, in ps
   :header-rows: 1

   * - Figure
     - R036
     - R037 c
   * - setup slack (functional, SS)
     - +42.5
     - +22.1
   * - hold slack (FF, both modes)
     - +19.7
     - +22.1
   * - route ECO delay cells
     - 5,379
     - 7,292

The worst setup path is now a port path, ``shift_data[14]`` to ``u_south_shadow.shift_ready``, with
four delay cells from the hold repairs on it. It is timed against the reference register that the
command picks (``u_mid_spine.g_lane[7].lane_data[138]``, clocked about 90 ps later than
``shift_ready``), which is the open item on the moving reference register. The bench on the mended
RTL passed every run (``signoff run signoff/hacc_top.toml --only design,bench``: 16 of 16 items),
and the same bench failed the slave before the mend in ``ahb_reset+long_hresetn`` and
``reset_edges+start_reset_edge``.

Not run in these tries: the 1.125 GHz configurations, the slice's sign-off, the function groups
other than the bench, the layout groups and the decks. The recorded run R038 runs them all.
