HACC release 1.0
================

Release 1.0 is commit 96fe7d1. It is the photon histogram accumulator for one 64 x
64-pixel zone, in ASAP7 at 1.125 GHz: the top level ``hacc_top`` with the spine, the shift table, the
depth FIFO, the AHB-Lite registers and the readout macro ``zone_readout`` as a black box, and eight
copies of the hardened slice ``hacc_slice`` with six 256 x 128 SRAMs each.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
   * - 1.0
     - 96fe7d1
     - R014

The repository carries no tags, so a release is named by its commit.

Sign-off
--------

The release run R014 made ``make signoff`` and then ``make handoff`` from a fresh clone of 96fe7d1,
with ``build/`` linked to an empty folder. It built both levels from RTL to GDS, ran the sign-off
command on the slice and then on the top, and ran every own check of the project.

Both levels gave SIGNOFF PASS under the locked limits and goals: the slice with 29 checks passed and
the top with 31, including lvs with the quiet supply distinct, ir, drc, levels and record. Every own
check passed: the X check, scan shift through all 39 chains, flat timing in both modes, the readout
macro's IR per net, the floorplan rules of both levels and the SLVT share. ``make handoff`` then
gathered the hand-off files with their manifest. The run record is ``runs/r014-release-run.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup WNS at SS, func
     - +33.8 ps
     - +39.0 ps (flat +24.7 ps)
   * - Hold WNS at FF
     - +9.0 ps
     - +12.4 ps (flat +9.3 ps)
   * - Static IR, worst net
     - 0.41%
     - 1.60% (VDD, at the readout macro)
   * - Cells synthesized / placed
     - 18,215 / 23,626
     - 21,944 / 58,971
   * - Merge of one burst / latency
     - 512 / 12 cycles
     - 512 / 12 cycles

What is delivered
-----------------

* The RTL of both levels (``rtl/``), with the bin width at its planned 10 bits.
* The self-checking top-level testbench with its reference model and generated cases (``tb/``,
  ``model/``, ``tests/cases/``): twelve runs of 21 parts.
* Constraints by level and mode (``constraints/``), the flow scripts of both levels (``flow/``), the
  sign-off configuration with the locked limits (``signoff/``) and the own checks (``scripts/``).
* The specification, the interface, the integration notes with the readout macro's drop-in contract,
  the slice port budgets and the hand-off file list, and the design review table (``doc/``).
* The hand-off files, which ``make handoff`` gathers in ``build/handoff`` with a manifest: each level's
  routed database and DEF, GDS, LEF, Liberty at three corners, routed netlist, SPEF and SDC by mode,
  the readout macro's black-box views, the slice budgets, and the flat timing and IR reports.
* ``make macro-accept``, which checks delivered readout macro views against the drop-in contract.

Changes since the sign-off of R010
----------------------------------

* RTL, for review rows S18, S19, S26 and S28: shift beats are discarded until the first switch event
  after a core reset, the status sender counts only the acknowledge of a report sent after its
  release and waits 12 quiet edges first, and the status handshake runs through ``hresetn``.
* A route ECO stage in the top's flow, for one slew miss and the hold margin after routing (R012).
* The locked limits gained the outline goals and a size ratio of 1.0. Nothing stands in
  ``signoff/pending``.
* ``make signoff`` builds the bump map and runs every own check.

Known limits
------------

* The top's DRC runs on the windows that the sign-off command samples, about a fifth of the die. The
  rest of the top is not checked by the deck, only by the router's own check.
* Timing through the SRAMs rests on the kit's ``fakeram_256x128`` view, an abstract with one timing
  view that sign-off derates by 10%, and timing and power at the readout macro rest on its stand-in
  views. Those figures are estimates until the real views replace them, following the procedure in
  the integration notes.
* Mutants that no port can show survive, listed with their reasons in the README.
* The flat setup slack across both levels is +24.7 ps, on a shift port path into a clock gate, below
  the +28.3 ps of R009. The sign-off figure of each level kept its margin.
* The readout macro's LATENCY item is checked by hand, from the sensor team's datasheet or model.
