R029: closing the ports of both levels at 833.3 ps
==================================================

After R028 the slice's minimum budgets at the record and scan ports went back to 0 and the peak
count's maximum budget to half the period (865ff7d), because the sign-off configuration allows
neither a minimum budget above 0 nor an output budget below half the period. The early constraint
check had failed on both. Both levels were laid out again, and each try below was timed by the slack
check of each configuration and by flat timing at both grades on those runs' parasitics.

.. list-table::
   :header-rows: 1

   * - Try
     - Commit
     - Change
     - Reading at 833.3 ps
   * - a
     - 865ff7d
     - budgets as above
     - top -5.2 ps on 16 endpoints, all input ports into the south strip: shift_data[22] to
       shift_ready, shift_data to shadow_mask[6], depth_ready to the enables of the depth FIFO's
       store clock gates
   * - b
     - c0510f8
     - RTL: shift_ready's next value selects among per-row completion terms formed from registers;
       every record is written at the FIFO's write pointer, so depth_ready leaves the store gates'
       enables
     - top +20.7 ps, slice +30.7 ps; flat hold -5.2 ps on 73 depth_data outputs
   * - c
     - 48d1bcd
     - top: two BUFx2 ahead of each depth port's output buffer
     - flat hold +14.3 ps; flat setup -1.3 ps at depth_ready to write_pointer[1]
   * - d
     - (working tree of b4a9d44)
     - top: the route hold ECO's setup guard 60 ps in place of 40 ps
     - top +26.8 ps, flat +13.9 ps; the slice's side of the scan_out hold budget -1.4 ps, of
       scan_in 0.6 ps
   * - e
     - b4a9d44
     - slice: two BUFx2 between the scan and record control pins' buffers and their flops
     - see below

The south strip's port registers are clocked 60 to 120 ps before the mean clock arrival against
which the ports' budgets count, because the top's tree is balanced to the slices' insertion delay
and these registers sit near its root. Input ports into them therefore have less setup and more
hold than the budget suggests, and outputs from them less hold. In try a the route stage's hold ECO
had also put 39 ps of delay cells on depth_ready's way to the write pointer. Try b takes depth_ready
off the FIFO's store gate enables and shortens the shadow's path from shift_data, try c gives the
depth outputs the hold that flat timing reads against the mean of both levels' registers, try d keeps
the hold ECO off endpoints with under 60 ps of setup, and try e gives the slice's own side of the
scan and record control hold budgets about 20 ps.

Flat timing reads the top's ports against the mean over every register of both levels, which is
later than the top's own mean (its slices are views there). The same depth_data outputs read +52.8 ps
of hold in the top's own sign-off timing and -5.2 ps flat in try b.

Figures of try e, in ps (slack check of each configuration, flat timing at each grade on those runs'
parasitics, and the slice budget table of both grades):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at 833.3 ps
     - Setup at 888.9 ps
     - Hold
     - Worst setup path at 833.3 ps
   * - slice
     - +28.6
     - +76.1
     - +13.7
     - merge_stored_sums to select_bins (e8)
   * - top
     - +29.2
     - +84.8
     - +16.9
     - shift_data[15] to shadow_mask[7]
   * - flat
     - +17.5
     - +73.1
     - +14.1
     - (flat run)

The budget table has no negative margin at either grade. Its least margins are 5.3 ps on the
slice's side of the scan input hold and 11.8 ps on the top's side of the in_fresh hold, both the
same at both grades because hold does not depend on the period. Its only complaints were that the
slack checks are partial runs, which a whole sign-off run settles.
