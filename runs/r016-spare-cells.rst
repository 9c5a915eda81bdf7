R016: spare cell groups at both levels
======================================

Both levels now carry spare cell groups for metal-only fixes (commits f6be744 to 5fc5f2c, merged
in f098fe4): 32 groups of ten cells on an 18 um grid in the slice, and 80 on a 26.5 um grid along
the top's spine and in its south strip. A group is ``TIELOx1``, ``INVx2``, ``BUFx2``, ``NAND2x1``,
``NOR2x1``, ``AO21x1``, ``OA21x2``, ``AO22x1``, ``XOR2x1`` and ``DFFHQNx1``, all LVT, with every
input on the tie cell's net and every output open. ``flow/spare_cells.tcl`` places them before
detailed placement, at grid points that it finds from the core, the rows, the macros with their
halos and the placement blockages. Each level ran ``signoff run --only
equiv,rtl,structure,crossings,constrained,clocks,slack,electrical,placement,grid`` on its own
build, at 6 threads.

Findings
--------

- The first build named each tie cell like its net (``spare_g0_tie``). Equivalence, rtl, structure
  and crossings failed at the slice with ``Cannot add cell `\spare_g0_tie' because a signal with
  the same name was already created``. The cell is now ``spare_gN_tielo`` and drives
  ``spare_gN_tie``.
- Flops stay in the mix. Their clock pin is on ``clk``, so they are sinks of the clock tree, and they
  are not dont_touch, since the tree builder stops at a dont_touch sink. In a scratch session on the
  routed slice, a spare flop with its clock tied low made ``check_setup`` report ``There is 1
  unclocked register/latch pin. spare_g0_dff/CLK``, which the constrained check rejects. No layout
  was built that way.
- At a 3 um clearance one top group sat among the cells of the worst path, from the readout macro
  into the landing strip, and the top's setup read +22.9 ps. The top's clearance is now 13 um, which
  keeps the groups out of the landing strip.
- The project's full scan rule (``scripts/check_floorplan.py``) counted the spare flops as plain
  flops. It now leaves out ``spare_*`` and counts them apart.

Results
-------

All ten checks passed at both levels. These builds had the spare cells on release 1.0's
constraints; the figures with the new budgets are in the release run.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups, cells
     - Share of the placed cells
     - Setup / hold (sign-off, ps)
     - R014 (ps)
   * - slice
     - 32, 320
     - 1.35% of 23,637
     - +37.6 / +8.0
     - +33.8 / +9.0
   * - top
     - 80, 800
     - 1.43% of 55,777
     - +24.9 / +12.5
     - +39.0 / +12.4

A control build of the top without its spare cells, from the same slice views, read +23.6 ps in
the flow's own report against +27.8 ps with them, so the top's setup loss here did not come from
its spare cells. R015 traces it to the port logic of the south group and repairs setup to 45 ps.
The project's own checks passed on these builds: the slice's placement, floorplan and equivalence
checks, both scan shift checks (4 and 39 chains), both floorplan checks and the SLVT share (5.77% and
5.95%). Not run on them: the whole sign-off, flat timing and the macro IR check.
