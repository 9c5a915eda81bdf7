R004: top placement and the cross-die paths
===========================================

The first top placement (commit 0351e68, ``make top-place top-place-report``, 4 threads) missed 888.9 ps by
360 ps before any repair, with 16,976 buffers added against crosstalk::

    worst slack max -360.45
    u_capture.return_group[5]$_DFFE_PP_/D (VIOLATED) -360.45
    u_shift_table.empty_shadow$_SDFF_PP0_/D (VIOLATED) -339.62
    u_sequencer.pixel_addr[2]$_DFFE_PP_/D (VIOLATED) -274.53
    g_slice[7].u_slice/in_fresh[197] (VIOLATED) -246.77

Three causes were read from the paths. The worst started at the ``rst_n`` pin: synthesis had merged the
test-mode bypass of the reset synchronizer into an OA222, so case analysis on ``test_mode`` no longer blocked
the pin. The bypass was removed (commit 73f8dd7). The next group crossed the die in one cycle: the sequencer
and T1 capture beside the macro against the FIFO's pop credits, the bridge and the shift table on the south
edge, 950 um away. The RTL was restructured into a north group, a south group and one register stage
mid-spine (commit dbada2f, review row S7). The crosstalk buffering, which no limit asks for, was turned off
in the flow.

Placement groups then had to be reworked, because a region acts as a fence for every other cell: in the first
try the FIFO's unnamed mux logic piled up at the foot of the spine.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells (crosstalk buffers)
     - Setup WNS / TNS (placement estimate)
     - Trial global-route overflow
   * - first placement
     - 38,224 (16,976)
     - -360 ps / -15.9 ns
     - 7 edges
   * - rst_n fix, old RTL
     - 38,362 (16,911)
     - -303 ps / -16.0 ns
     - 2,565 tracks
   * - crosstalk buffering off
     - 36,536 (11,568)
     - -341 ps / -17.4 ns
     - 7 tracks
   * - new RTL, first regions
     - 44,017 (18,268)
     - +59 ps (-547 ps on routes)
     - 210,922 tracks
   * - regions reworked
     - 41,209 (17,365)
     - +40 ps (-207 ps on routes)
     - 5,507 tracks
   * - north group at the head of the spine
     - not read
     - +27 ps at global route, hold +10 ps
     - 6 edges

The "rebuffer" cells that remain come from ordinary timing repair of the long spine nets. Early static IR on the
placed top with the bump map read 1.62% on VDD, 1.76% on VSS and 1.84% on VDDA (``make top-ir``), against the
top's 2.0%, with 95 mW drawn from each of the macro's nets; the own macro check at 40 and 15 mW is in R006.
