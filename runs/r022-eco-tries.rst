R022: the release 1.2 ECO, tries at both levels
===============================================

Release 1.2 patches release 1.1's final layouts (``doc/release-1.2.rst``). We first rebuilt the
base: a fresh clone of f8105e4 with an empty build folder (``make slice-final slice-views top-final
THREADS=8``, 3 minutes 26 seconds) gave final DEFs with these SHA-256 sums, and the release 1.2
tree, which builds the base from ``eco/release-1.1.patch``, gave the same sums::

    326790e7f500632a4948c0cfa7343b5b075cc95c06606da2e4e3081b3fba47f2  hacc_slice final.def
    63977da133fabc1f87cde45efbeee06e96d62bd0494077e5eb41f3bb544747fd  hacc_top final.def

Before any patch was written, ``make slice-eco-probe`` read the base's slack where the confidence
condition lives (``eco/hacc_slice_probe.tcl``). The stored confidence (``write_confidence``) and the
record confidence (``rec_confidence``) are zero when the peak stage's ~allowed net (the QN of
``peak_confidence_allowed``) is high, and one gate's output (the record's capped bits, ``cap``)
feeds the record bits as well. Excerpt at SS::

    write_peak_count[0]$_DFF_P_/D   net _06177_   arrival 822.5  slack 201.9
    write_peak_count[4]$_DFF_P_/D   net _06200_   arrival 816.6  slack 206.3
    peak_confidence_allowed/QN      net _04492_   arrival 308.2  slack 618.9
    write_confidence[3]$_DFF_P_/D                  arrival 977.5  slack  48.3
    write_confidence[6]$_DFF_P_/D                  arrival 996.3  slack  31.0
    rec_confidence[2]$_DFF_P_/D                    arrival 985.6  slack  38.4

So the zero test of the peak count starts at 805 to 822 ps, and the gates that it must reach
before the confidence registers need their input by about 945 to 970 ps. That leaves about 130 ps
for a ten-input zero test, the wire from the count logic to the confidence logic (about 40 um)
and one gate. We tapped ~allowed for the gates of the stored confidence and the record's low bits,
and the ``cap`` gate's output for the record's capped bits. The record registers stay behind the
patch, so the slice's port budgets are untouched.

Slice tries
-----------

Each try was laid out by the ECO stage and judged by the flow's final report on the ECO layout
(the layout tool's extraction, which reads setup about 12 to 19 ps worse than sign-off here).

.. list-table::
   :header-rows: 1

   * - Try
     - Patch
     - Setup WNS (ps), final report
     - Worst path
   * - 1
     - spare cells only: five NOR2 (groups g12, g13, g18, g19, g20), two NAND2, a NOR2 (g22), and
       the AO21 and AO22 of g24 as the OR gates (``eco/tries/hacc_slice_spares_only.tcl``)
     - -237.2 (TNS -2,699), 12 endpoints
     - count OR4 79 ps (now driving 8 fF), NOR2 g20 86 ps, NAND2 g18 112 ps, NOR2 g22 64 ps,
       AO21 g24 63 ps, to ``rec_confidence[2]``
   * - 2
     - new OR5x2 pair and NOR2x2 beside the count logic, spare AO21 and AO22 of g24
     - -35.6 (TNS -276)
     - the spare AO21x1 drives the eight ~allowed loads in 79 ps with an 84 ps slew
   * - 3
     - new OR5x2 pair, and new inverter and OAI21x1 for each tapped net
     - +5.0
     - one OAI21 drives all eight ~allowed loads
   * - 4
     - as 3, with one OAI21 for the OR2 loads and another for the OR3 loads
     - +15.5
     - ``write_confidence[3]``
   * - 5 (ships)
     - as 4, with the spare INVx2 of g24 and g22 as the two inverters, which lie on early paths
     - +13.3
     - ``write_confidence[3]``, through ``eco_count_or_low`` and ``eco_allowed_gate_or2``

Try 1 was repeated from the committed scripts in a fresh clone (``make slice-eco
SLICE_ECO_PATCH=eco/tries/hacc_slice_spares_only.tcl SLICE_ECO_PLACEMENT=0``) and gave -237.2 ps
again. No metal-only patch met timing: the spare cells are x1 LVT gates on an 18 um grid, and every
level of the tree costs 60 to 110 ps with its wire. The slice's patch is therefore a placement ECO
(a listed miss of the metal-only target at the slice): five new cells on sites that filler cells
held, and two spares. No release 1.1 cell moved or was removed.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Place (um)
     - Reads
     - Drives
   * - ``eco_count_or_low``
     - OR5x2, new
     - 56.00, 124.20
     - peak count bits 0 to 4
     - ``eco_count_any_low``
   * - ``eco_count_or_high``
     - OR5x2, new
     - 56.11, 123.39
     - peak count bits 5 to 9
     - ``eco_count_any_high``
   * - ``spare_g24_inv``
     - INVx2, spare of group 24
     - 78.84, 152.55
     - ~allowed (``_04492_``)
     - ``eco_allowed``
   * - ``eco_allowed_gate_or2``
     - OAI21x1, new
     - 69.01, 156.60
     - both any nets, ``eco_allowed``
     - the four OR2 gates of the stored and record low bits
   * - ``eco_allowed_gate_or3``
     - OAI21x1, new
     - 69.17, 156.33
     - both any nets, ``eco_allowed``
     - the four OR3 gates of the stored high bits
   * - ``spare_g22_inv``
     - INVx2, spare of group 22
     - 78.03, 135.27
     - ``cap`` (``_05684_``)
     - ``eco_cap``
   * - ``eco_cap_gate``
     - OAI21x1, new
     - 74.84, 154.17
     - both any nets, ``eco_cap``
     - the four AOI21 gates of the record bits

Spares left in the slice: 318 of 320 (the inverters of groups 22 and 24 are used).

Top
---

The ID value is a constant in the AHB read data mux, so the patch works at the mux's outputs. The
net that drives the output buffers of the ID-only bits 16, 22, 27 and 30 is the ID select. Bit 0
of the old value is 1 whenever ID is selected, so an XOR with the select clears it; bit 1 gets an
OR. ``make top-eco-probe`` read these paths (``hclk``, 2 ns, 1 ns output delay) on the base::

    output415/A   net net396   arrival 390.6  slack 582.7    (bit 0)
    output423/A   net net403   arrival 471.1  slack 515.5    (bit 1)
    output427/A   net net405   arrival 406.5  slack 579.0    (ID select)

.. list-table::
   :header-rows: 1

   * - Spare
     - Group
     - Reads
     - Drives
   * - ``spare_g5_xor2`` (XOR2x1)
     - 5, at 137.3, 3.8 um
     - read data bit 0 (``net396``), ID select (``net405``)
     - ``eco_hrdata_0``, the input of bit 0's output buffer
   * - ``spare_g12_ao22`` (AO22x1, both inputs of each pair tied together)
     - 12, at 137.1, 29.7 um
     - ID select, read data bit 1 (``net403``)
     - ``eco_hrdata_1``, the input of bit 1's output buffer

Spares left at the top: 798 of 800. The patch is metal-only.

Routing
-------

The ECO stage routes the changed nets on M2 to M4 in a scratch session in which every other net
is special with its wires fixed. Two of the slice's count nets have M5 wire, and the router routes
anew any net with wire above its top layer, so a net that only gains a pin keeps its wires and the
router draws a branch from the new pin to the net's nearest wire end. The splice then joins the
branch at a wire end. The first splice left one same-net overlap on a join at each level (the
router's check of the whole layout reported ``Overlap``); the splice now splits the old wire at
each joint and trims branch wire that runs along it, and the check of both spliced layouts reports
0 violations. The slice's abstract written from the ECO layout lists the supply pins first, because
a layout read from DEF keeps the DEF's pin order, so a byte comparison failed;
``scripts/same_abstract.py`` compares it pin by pin and found it equal, and fails on a LEF with
one supply rectangle moved by 1 nm.

Sign-off checks on the ECO layouts
----------------------------------

On the build of 03d5160 (with the slice's patch as it ships), ``signoff run --only
frozen,slack,equiv,rtl`` at the slice and ``--only frozen,slack,equiv`` at the top:

.. list-table::
   :header-rows: 1

   * - Level
     - frozen
     - cells added / removed / resized / moved, nets rerouted
     - equiv, rtl
     - Setup / hold (ps)
   * - slice
     - pass after the except entry was dropped: a first run failed only on ``except = ["FILLER_*"]``,
       which matched no change, since the check does not count fillers
     - 5 / 0 / 0 / 0, 21
     - pass, pass
     - +32.7 / +9.8 (R021 +44.8 / +9.8)
   * - top
     - pass, with ``base_layers`` and M5 to M9, V4 to V8 unchanged
     - 0 / 0 / 0 / 0, 7
     - pass
     - +49.9 / +12.9 (R021 the same)

A first sign-off try failed its netlist read: a new cell and a new net had the same name
(``eco_count_any_high``), which the sign-off command's netlist reader refuses. The cells are now
named ``eco_count_or_*``.

The slice's setup falls by 12.1 ps, on the new path through the zero test to
``write_confidence[3]``. Flat timing (``make flat-timing``) reads func setup +13.3 ps (R021 +31.0) on
the same path, and func hold +8.2 ps (R021 +12.0) at the ``depth_data`` ports. That hold change is no
path change: the top's SDC takes the ports' reference pin from the register nearest the mean clock
arrival, and with the ECO slices that register is ``u_mid_spine.g_lane[5].lane_data[238]`` instead
of a slice's ``write_bins[242]``. Both have the same latency within 0.6 ps, but the common clock path
with the FIFO's flops, and so the reconvergence credit, differs (16.2 against 23.7 ps). On the base
layouts the same script reads +15.2 ps on ``depth_data[191]``.
