R026: first layouts of release 1.3 at 833.3 ps
==============================================

Both levels were laid out anew from the release 1.3 RTL (commits ae62c89 and a2a003f), synthesized,
placed, routed and repaired against the 1.2 GHz SDCs, with the slice's port budgets scaled from the
888.9 ps ones by the ratio of the periods. ``make slice-final slice-views`` took 1 min 13 s and
``make top-final top-bumps`` 2 min 21 s at THREADS=8. Each level was timed by ``signoff run --only
slack -j 4`` with its 1.2 GHz configuration, and both levels flat by the flat timing check at 1.2
GHz on the sign-off runs' parasitics of each corner.

Synthesis gave 18,298 slice cells (4,521 registers) and met 833 ps by its own estimate with 1 ps to
spare. The spare groups came out as 32 of 10 cells, 320 as before.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst setup path
     - Worst hold path
   * - slice
     - +28.2
     - +9.7
     - merge_stored_sums to select_bins (e8)
     - bank_we[0] to the SRAM's write enable
   * - top
     - +19.6
     - +8.5
     - (sign-off slack report)
     - depth_ready to the depth FIFO's read pointer
   * - flat
     - +17.1
     - +6.4
     - shift_data[23] to a shadow table clock gate's enable
     - shift_data[30] to the shadow mask

Every class of R025 passes. The confidence path (e10) went from -28.4 ps flat to +63.6 ps, the capture
gates' enables from -5.8 ps to more than +46.9 ps (the worst macro path now ends at the request count),
and the depth FIFO's write pointer from -2.5 ps to more than +17.1 ps.

Hold is below release 1.2's at each level (slice +9.8, top +12.9, flat +8.2 ps). The route stage's
hold ECO aims at 12 ps in the slice and 15 ps at the top on the router's extraction, which serves both
corners, and sign-off's extraction at FF reads those endpoints 2 to 7 ps lower. The slice port budget
table at 1.2 GHz had positive margins everywhere, but the slice's side of the hold at the record and
scan outputs was 0.5 to 0.9 ps, and 3.9 ps at the scan inputs, while the setup margins of the input
groups were split unevenly (in_fresh 130.7 ps top side, 18.1 ps slice side).

The next layouts (R027) therefore raise the route ECO's hold margin to 16 ps in the slice and 22 ps at
the top, give the slice 10 ps of the minimum budget at the record and scan outputs and 8 ps at the scan
inputs, and set the 1.2 GHz maximum budgets so that each group's setup slack is split about evenly
between the top and the slice.
