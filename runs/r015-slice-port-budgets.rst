R015: slice port budgets that both levels meet
==============================================

Release 1.0 gave every slice port group half the period as its budget. Its budget table (R014) had
negative margins on the top's side: the beat inputs came up to 121.2 ps after their 444.4 ps input
budget, the records left 121.7 ps less than their output budget, ``in_fresh`` hold was -0.3 ps, and
in shift mode the scan ports were -662.1 ps (``scan_in``) and -352.7 ps (``scan_out``) over. The
notes then asked for every change to be checked flat. These builds set new budgets and made the top
meet its side of them. Each ran in a worktree with its own build folder, at ``THREADS=8``, as
``make slice-final slice-views top-final`` and ``make flat-timing``.

Budgets by port group
---------------------

The budgets were set from R014's flat timing, pin by pin over the eight copies: the top's worst
delay to or from each group, and the least room the slice's own paths leave (the specification's
Slice port budgets). A single figure does not fit the records. The peak count bits
``rec_data[15:6]`` leave from the write-back register beside the banks and leave room for 503.1 ps
outside, while ``rec_valid`` of copy 0 needs 566.2 ps at the top. The new groups and budgets are in
``constraints/hacc_slice_func.sdc`` and ``constraints/hacc_slice_shift.sdc`` (commit c7ce2c1).
``scripts/slice_budgets.py`` now fails on a negative margin. Run on R014's reports and release
1.0's SDCs it printed::

    func setup: in_* rst_n inputs exceed the budget by 121.2 ps on the top side at g_slice[7].u_slice/in_fresh[209]
    func setup: rec_* collision outputs exceed the budget by 121.7 ps on the top side at g_slice[0].u_slice/rec_valid
    func hold: in_* rst_n inputs exceed the budget by 0.3 ps on the top side at g_slice[5].u_slice/in_fresh[106]
    shift setup: scan_en scan_in* inputs exceed the budget by 662.1 ps on the top side at g_slice[4].u_slice/scan_in[2]
    shift setup: scan_out* outputs exceed the budget by 352.7 ps on the top side at g_slice[4].u_slice/scan_out[2]
    SLICE BUDGETS FAIL

The top spends what the slice leaves
------------------------------------

The first build with the new budgets (c7ce2c1) failed the table again, on the top's side of the
records: -19.4 ps at ``g_slice[0].u_slice/rec_data[2]`` and -40.0 ps at
``g_slice[4].u_slice/rec_data[13]``. The slice, held to the larger output budgets, now sent its
records 60 to 120 ps sooner, and the top's timing-driven placer, which saw the slice through its
real view, moved the record spine registers further south into that room: the required time at
copy 4's ``rec_data[13]`` fell from 1,240.3 to 982.8 ps. A budget that only one side is held to
cannot stay met. From commit 3e7f770 the top is synthesized and laid out against budget views of
the slice (``scripts/budget_views.py``), in which each functional port arc equals the budget, and
sign-off and flat timing read the real views. The table then passed with at least 121.0 ps on the
top's side of every setup budget.

The same first build read the top's setup at +23.7 ps in ``signoff run --only clocks,slack``
(shift_data[22] into ``u_south_shadow.shift_ready``, 374 ps of logic behind the 360 ps input
budget), against R014's +39.0 ps. The clock check passed (port registers within 15.2 ps of their
mean), so the cause is the port logic itself. The top's flow now repairs setup to 45 ps.

Hold at both levels
-------------------

With the slice rebuilt, flat hold was 9.0 ps on the slice's own scan shift hops
(``peak_frames[0]`` to ``u_bank.bank_addr[10]/SI``), below R014's 9.3 ps. Repairing hold to 13 ps
before routing raised it only to 9.4 ps and cost 18 ps of flat setup (37.6 to 26.4 ps), so it was
reverted. The route ECO stage of the top now runs in the slice too (``flow/route_eco.tcl``): it
extracts the routed wires and puts one ``BUFx2`` ahead of each endpoint below 12 ps whose setup
slack is over 100 ps. The resizer's own hold repair there had put 1,290 buffers on 82 endpoints
and left a slew violation. The delay cells needed a second round, because a cell that takes an
SI pin off a driver makes the driver's other loads faster (an SRAM enable fell to 6.6 ps)::

    route ECO: 0 slew or capacitance violations, worst hold 9.0 after routing
    route ECO: 82 delay cells ahead of endpoints below 12.0 ps of hold
    route ECO: 0 slew or capacitance violations, worst hold 6.6 after round 1
    route ECO: 1 delay cells ahead of endpoints below 12.0 ps of hold
    route ECO: 0 slew or capacitance violations, worst hold 12.0 after round 2

Flat hold then fell to 7.6 ps on the depth record outputs (``depth_data[111]``). Flat timing counts
the top's port budgets from the mean clock arrival over both levels' registers, and the slices'
registers came 20 ps after the top's at SS and 7 ps at FF. The top balances its tree against the
slices' mean register arrival behind the clock pin, which the views session measured with an ideal
clock edge (163.6 ps at SS). Measured with the 25 ps of slew that the top's leaves give, it is
170.5 ps. That figure is now written beside the views, and the top's clock balance and the budget
views read it from there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Flat setup / hold (ps)
     - Budget table
   * - R014
     - release 1.0
     - +24.7 / +9.3
     - six negative margins
   * - 1 (c7ce2c1)
     - budgets by group
     - +19.8 / +8.8
     - fails, top side of the records -40.0 ps
   * - 2 (3e7f770)
     - top against budget views, setup repair to 45 ps
     - +37.6 / +9.0
     - passes
   * - 3
     - slice hold repair to 13 ps
     - +26.4 / +9.4
     - passes; reverted
   * - 4 to 6
     - slice route ECO with delay cells
     - +45.8 / +7.6
     - passes
   * - 7
     - slice insertion at 25 ps of clock slew
     - +35.7 / +12.0
     - passes

Not checked here: sign-off at either level on builds 2 to 7, which the release run covers.
