R023 and R024: the recorded run and the release run of release 1.2
==================================================================

Release 1.2 is signed off by R024. R023 renewed ``runs/signoff.csv`` first, because the ECO moves the
slice's setup slack and both levels' synthesized cell counts (release 1.2's RTL is synthesized for
the equivalence checks), wire length and power.

R023: recorded run
------------------

``make signoff RECORD=1 THREADS=8`` in the development tree at dada165, on a build folder that held
that commit's layouts. It took 54 minutes 2 seconds (peak memory 19.6 GB) and ended with exit
status 0, with every own check passing. Its figures went into ``runs/signoff.csv`` (commit c42427b,
the release commit)::

    SIGNOFF PASS hacc_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hacc_top: 31 passed; not applicable: antenna, faults, record

An earlier start of the same run, at b2582ab, was stopped after two minutes: the slice's ``grid``
check failed with "88 supply pins are on no net of their kind", the VDD and VSS pins of the five
new cells and of the 1-site fillers beside them. The ECO's edit step placed them without connecting
their supply pins, and the base DEF joins supplies by a wildcard that a later write turns into a
list of pins. Commit c928036 connects them, and ``grid`` then passed.

R024: release run
-----------------

A fresh clone of c42427b (the release commit) with the locked limits beside it and ``build/`` linked
to an empty folder under ``/var/cache``, and nothing else carried over::

    make signoff RELEASE=1 THREADS=8
    make handoff THREADS=8 HANDOFF_RUN="R024, the release run"

``make signoff`` started at 00:01:20 UTC and ended with exit status 0 after 58 minutes 13 seconds
(peak memory 20.3 GB). It built both levels' release 1.1 layouts from the patched copy of the RTL,
the ECO of each, release 1.2's synthesized netlists, the views of both slice layouts, and ran both
sign-offs with the release bars and every own check. ``make handoff`` then took 68 seconds and
ended with exit status 0: both netlist checks, flat timing, the budget table, the IR report and
the manifest (48 files) passed. No try failed.

Slice::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  slack        36 of 36 items passed, 142 s
    PASS  rtl          6 of 6 items passed, 418 s
    PASS  gatesim      24 of 24 items passed, 705 s
    PASS  drc          3 of 3 items passed, 721 s
            note: the deck ran on 49 of the die's 242 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 746 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_merge_cycles=512 bench_latency_cycles=12 synth_cells=18235 die_area_um2=22756
      core_area_um2=22301 cell_area_um2=3715.7 wire_length_um=2.5415e+05 power_mw=49.92
      period_ns=0.8889 setup_slack_ns=0.032715 hold_slack_ns=0.009782 timed_endpoints=28824
      exceptions=0 excepted_endpoints=0
    SIGNOFF PASS hacc_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults

Top::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  slack        36 of 36 items passed, 156 s
    PASS  frozen       15 of 15 items passed, 245 s
    PASS  gatesim      24 of 24 items passed, 348 s
    PASS  mutants      2 of 2 items passed, 589 s
    PASS  ir           3 of 3 items passed, 848 s
    PASS  drc          3 of 3 items passed, 2658 s
            note: the deck ran on 614 of the die's 3069 windows; --seed draws others
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hacc_top: 32 passed; not applicable: antenna, faults

The frozen check now runs at both levels, so the slice passed 30 checks and the top 32, one more
than in R021. Own checks::

    XCHECK PASS
    SCAN SHIFT PASS: 4 chains, 1403 shift cycles of 5.0 ns           (slice)
    SCAN SHIFT PASS: 39 chains, 2192 shift cycles of 5.0 ns          (top)
    FLAT TIMING PASS
    MACRO IR PASS
    VT SHARE PASS: SLVT 1168 of 24995 standard cells, 4.67%           (slice)
    VT SHARE PASS: SLVT 17433 of 251988 standard cells, 6.92%         (top, both levels)
    HANDOFF NETLIST PASS: hacc_slice.v is the netlist of hacc_slice's final DEF
    HANDOFF NETLIST PASS: hacc_top.v is the netlist of hacc_top's final DEF

The netlist check was seen to fail once: given release 1.1's slice DEF in place of the ECO's
(``make handoff-netlist-check NETLIST_CHECK_SLICE_DEF=build/hacc_slice/def/final.def``), it
reported "HANDOFF NETLIST FAIL: hacc_slice.v is not the netlist of hacc_slice's final DEF".

Base and rebuild
~~~~~~~~~~~~~~~~

The base DEFs of the release run have the SHA-256 sums of a fresh build of f8105e4 (R022), so the
ECO started from release 1.1's layouts, and the top's base from the base slice views::

    326790e7f500632a4948c0cfa7343b5b075cc95c06606da2e4e3081b3fba47f2  build/hacc_slice/def/final.def
    63977da133fabc1f87cde45efbeee06e96d62bd0494077e5eb41f3bb544747fd  build/hacc_top/def/final.def
    90b535a4f6e34df735f583e6e0a0017f99f4aaecbec509aa1f6a6a7aa1564ea9  build/hacc_slice/eco/hacc_slice.def
    791fded51d9c4f2a8337a8e57db112143cfb7ec88ee17da7cb7d93a45c98cf87  build/hacc_top/eco/hacc_top.def

The ECO DEFs equal those of R023. After the hand-off, a second make of every layout target in the
release run's tree (``make slice-eco slice-eco-views top-eco top-handoff-views top-bumps`` and both
release netlists) ran no recipe and printed only "is up to date". A dry run (``make -n``) can't
show this, because every content stamp is checked by a recipe of its own, which ``make -n`` lists
with everything after it.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - R021 (release 1.1)
     - R024 (release 1.2)
   * - Slice setup / hold at SS / FF
     - +44.8 / +9.8 ps
     - +32.7 / +9.8 ps
   * - Top setup / hold
     - +49.9 / +12.9 ps
     - +49.9 / +12.9 ps
   * - Flat func setup / hold
     - +31.0 / +12.0 ps
     - +13.3 / +8.2 ps
   * - Flat shift setup / hold
     - +649.7 / +12.0 ps
     - +649.7 / +8.2 ps
   * - Least budget margin, func setup, top / slice side
     - 116.4 / 46.3 ps
     - 116.4 / 46.3 ps
   * - Least budget margin, func hold, top / slice side
     - 18.4 / 6.9 ps
     - 19.0 / 7.0 ps
   * - Least budget margin, shift setup, top / slice side
     - 648.3 / 837.5 ps
     - 650.2 / 837.5 ps
   * - Frozen: cells added / removed / resized / moved, nets rerouted
     - not run
     - slice 5 / 0 / 0 / 0, 21; top 0 / 0 / 0 / 0, 7
   * - Cells synthesized, slice / top
     - 18,244 / 21,952
     - 18,235 / 21,923 (release 1.2's RTL)
   * - Cells placed, slice / top (spares included)
     - 24,990 / 52,028
     - 24,995 / 52,028
   * - IR, top VDD / VSS / VDDA, slice
     - 1.60 / 1.18 / 1.13%, 0.41%
     - 1.60 / 1.18 / 1.13%, 0.41%
   * - Readout macro pins, VDD / VDDA / VSS
     - 1.59 / 0.42 / 0.24%
     - 1.59 / 0.42 / 0.24%
   * - Power, slice / top
     - 49.9 / 463.3 mW
     - 49.9 / 463.3 mW
   * - Coverage top, slice
     - 99.8 / 99.5%, 100 / 100%
     - 99.8 / 99.5%, 100 / 100%
   * - Mutants top, slice
     - 93.3 / 85%, 86.7 / 95%
     - 93.3 / 85%, 86.7 / 95%
   * - Latency, merge
     - 12, 512 cycles
     - 12, 512 cycles

The slice's setup (-12.1 ps) and flat func setup (-17.7 ps) fall on the new path from the peak
count through ``eco_count_or_low`` and ``eco_allowed_gate_or2`` to ``write_confidence[3]``. Flat
hold (-3.8 ps) falls at the ``depth_data`` ports, whose reference register moved (R022). The
synthesized counts are release 1.2's netlists, against which equivalence is proved; the layouts'
logic is release 1.1's plus the patch.

Spares used: slice ``spare_g24_inv`` (reads ~allowed, drives ``eco_allowed``) and ``spare_g22_inv``
(reads ``cap``, drives ``eco_cap``), 318 of 320 left; top ``spare_g5_xor2`` (reads read data bit 0
and the ID select, drives ``eco_hrdata_0``) and ``spare_g12_ao22`` (reads the ID select and read
data bit 1, drives ``eco_hrdata_1``), 798 of 800 left. Masks that change: M1 to M4 and V1 to V3 at
both levels, and at the slice the device layers under its five new cells. Unchanged: M5 and M6
with V4 and V5 in the slice, M5 to M9 with V4 to V8 at the top.

Unchecked or open
~~~~~~~~~~~~~~~~~

The DRC decks ran on 49 of 242 windows in the slice and 614 of 3069 at the top, as the sign-off
command samples them. The slice's patch adds cells, a miss of the release's metal-only aim (R022).
