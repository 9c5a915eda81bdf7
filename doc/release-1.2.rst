HACC release 1.2
================

Release 1.2 is commit c42427b, an ECO on the signed-off layouts of release 1.1 (f8105e4), signed
off by the release run R024. It changes two things
that a chip team sees:

* The confidence of a pixel grows only when the merged peak count is 1 or more, so a pixel that
  receives no photon keeps confidence 0 instead of reaching 15 at the window base (the
  specification's Peak, confidence and metadata).
* The ID register reads 0x48414302. Its low byte is the revision, 0x01 in releases 1.0 and 1.1 and
  0x02 from release 1.2 on (the interface's register map).

Everything else is release 1.1's: the RTL of every other module, the testbench's other runs, the
floorplan, the power grid, the clock trees, the placement of every release 1.1 cell, and the
slice's LEF abstract and pins.

How the release is built
------------------------

``rtl/`` holds release 1.2's RTL. ``make`` first restores release 1.1's RTL of the two changed
modules in a copy (``eco/release-1.1.patch``, applied under ``build/base``) and builds both levels'
release 1.1 layouts from it, to the final DEF with fill and taps. The top's base is built against
the base slice views, never against the patched ones. The ECO stage (``flow/eco``) then works on
each level's final DEF:

#. ``edit.tcl`` applies the level's patch (``eco/hacc_slice.tcl``, ``eco/hacc_top.tcl``): spare
   cells, and at the slice new cells, are connected to named nets of the base and loads move onto
   their outputs.
#. ``route.tcl`` routes the changed nets in a scratch session in which every other net is special
   with its wires fixed, on M2 to M4 only. A net that only gains a pin keeps its wires and gets a
   branch.
#. ``scripts/eco_splice.py`` puts those wires into the base DEF, whose other nets stay byte for
   byte, and ``check.tcl`` runs the router's check on the whole result.
#. The flow's final report and GDS stream run on the result as the flow variant ``eco``. Sign-off,
   the views, scan shift, flat timing, IR and the hand-off all read that variant.

The frozen check of each level's sign-off compares the final layout with the base's final DEF.

The slice's patch is a placement ECO
------------------------------------

The zero test needs all ten bits of the merged peak count, which arrive about 820 ps into the
888.9 ps cycle at the peak stage, while the gates that form the stored and record confidence need
the result by about 945 ps (``make slice-eco-probe``). A tree of spare NOR2 and NAND2 cells, 15 to
40 um apart on the spare grid, missed setup by 237 ps, and two new OR5 cells with the spare AO21
and AO22 beside the loads by 36 ps. The patch that ships adds five cells (two OR5x2 beside the count
logic and three OAI21x1 beside the confidence gates) on sites that filler cells held, and uses two
spare inverters. This is a miss of the metal-only target at the slice. The top's patch is
metal-only.

.. image:: images/hacc_slice_eco.png
   :width: 240

The slice's ECO nets (highlighted), from the new OR5 cells beside the count logic (south) to the
gates beside the confidence registers (north, east of the SRAM field), 32 x 46 um of the die, drawn
by ``make slice-eco-image`` from the ECO layout whose DEF hash equals that of the release run R024.

For chip integration
--------------------

Views that change in release 1.2:

* Slice: GDS, Liberty at SS, TT and FF, the budget views, netlist, SPEF, DEF and database.
* Top: GDS (which holds the patched slices), Liberty at SS, TT and FF, netlist, SPEF, DEF and
  database.

Views that do not change: the slice's LEF abstract and pins (compared pin by pin with release 1.1's
abstract, ``scripts/same_abstract.py``; the file lists the two supply pins first, because the ECO
layout was read back from DEF), the top's pins and outline, the readout macro's views and every SDC.
A top that placed release 1.1's slice abstract takes release 1.2's slices unchanged.

The ID register reads 0x48414302, so software tells release 1.2 parts from earlier ones by ID[7:0].

Masks. At the top, only M1 to M4 and V1 to V3 change (the frozen check holds M5 to M9 and V4 to V8
unchanged). In the slice the same metal layers change, and the five new cells also change the
device layers at their sites. M5, M6, V4 and V5 of the slice are unchanged.

Spare cells left: 318 of 320 in each slice (both inverters used are in groups 22 and 24) and 798 of
800 at the top (the XOR2 of group 5 and the AO22 of group 12 are used). ``runs/r022-eco-tries.rst``
lists each spare's nets.

Sign-off
--------

The release run R024 made ``make signoff RELEASE=1 THREADS=8`` and then ``make handoff`` from a
fresh clone of c42427b, with ``build/`` linked to an empty folder. The sign-off command ran with its
release bars at both levels and compared the figures with ``runs/signoff.csv`` as the recorded run
R023 had renewed it. Both levels passed (``SIGNOFF PASS hacc_slice: 30 passed``, ``SIGNOFF PASS
hacc_top: 32 passed``), every own check passed and ``make handoff`` passed. The record is
``runs/r024-release-run.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice R021
     - Slice R024
     - Top R021
     - Top R024
   * - Setup WNS at SS, func
     - +44.8 ps
     - +32.7 ps
     - +49.9 ps
     - +49.9 ps
   * - Hold WNS at FF
     - +9.8 ps
     - +9.8 ps
     - +12.9 ps
     - +12.9 ps
   * - Flat timing, func setup / hold
     - \-
     - \-
     - +31.0 / +12.0 ps
     - +13.3 / +8.2 ps
   * - Least slice budget margin, top side / slice side
     - \-
     - \-
     - +18.4 / +6.9 ps
     - +19.0 / +7.0 ps
   * - Frozen check: cells added / removed / resized / moved, nets rerouted
     - \-
     - 5 / 0 / 0 / 0, 21
     - \-
     - 0 / 0 / 0 / 0, 7
   * - Spare cells used / left
     - 0 / 320
     - 2 / 318
     - 0 / 800
     - 2 / 798
   * - Power
     - 49.9 mW
     - 49.9 mW
     - 463.3 mW
     - 463.3 mW

The slice's setup falls by 12.1 ps, on the new path from the peak count through the zero test to
``write_confidence[3]``; flat timing reads the same path. Flat hold falls at the ``depth_data``
ports, where the SDC's reference register moved and with it the common clock path (R022). Latency
(12 cycles), merge time (512 cycles), IR and the readout macro's own IR are release 1.1's.

