# HACC

HACC is the motion-compensated photon histogram accumulator for one 64 x 64-pixel zone of a SPAD flash
lidar SoC, in ASAP7 at 1.125 GHz (888.9 ps). After every laser burst the zone's readout macro hands over
32 bins of 8-bit counts for each of the 4,096 pixels, and HACC merges them into a per-pixel history in
SRAM within 512 cycles: it shifts the history by its 8 x 8 block's depth shift, lets it decay, adds the
fresh counts with saturation, resets it when a new echo occludes the old one, and emits a 32-bit depth
record per pixel. The top level `hacc_top` holds the readout macro `zone_readout` as a black box, the
spine, the shift table, the depth FIFO and the AHB-Lite registers; eight copies of the hardened slice
`hacc_slice` (each with six 256 x 128 SRAMs) stand as mirrored pairs on both sides of the spine.

<img src="doc/images/hacc_top_routed.png" alt="routed top level" width="120"> <img src="doc/images/hacc_slice_routed.png" alt="routed slice" width="80">

The routed top (300.5 x 988.2 um, readout macro on the north edge, ports on the south edge) and the routed
slice (105.4 x 216.0 um, SRAMs on its outer edge, pins on the spine side) of release 1.1, drawn from the layouts of
the release run R021 by `make readme-image` and `make slice-readme-image`. Release 1.2 is an ECO on these
layouts that changes a few dozen wires and five cells, which the pictures do not show at this size.

## Releases

| Release | Commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | 96fe7d1 | R014 | SIGNOFF PASS at the slice (29 checks) and the top (31) |
| 1.1 | f8105e4 | R021, with the release bars (R018 to R020 were cut off or failed; see the run record) | SIGNOFF PASS at the slice (29 checks) and the top (31), release bars at both |
| 1.2 | c42427b | R024, with the release bars (R023 renewed the recorded figures) | SIGNOFF PASS at the slice (30 checks, frozen included) and the top (32), release bars at both |

A release is named by its commit; the repository carries no tags. Each release builds from its
commit with `make signoff` and `make handoff`. Release notes: `doc/release-1.0.rst`,
`doc/release-1.1.rst`, `doc/release-1.2.rst`.

Release 1.2 is an ECO on release 1.1's signed-off layouts: the confidence of a pixel grows only when
its merged peak count is 1 or more, and the ID register reads 0x48414302, whose low byte is the
revision. `make` builds release 1.1's layouts of both levels from release 1.1's RTL, which
`eco/release-1.1.patch` restores in a copy of `rtl/`, and then the ECO stage (`flow/eco`, patches in
`eco/`). The top's patch is metal-only, on spare cells. The slice's patch adds five cells, because no
patch of spare cells met timing (R022).

## Targets and results

Every figure below comes from the release run R024 of release 1.2: `make signoff RELEASE=1` and
then `make handoff` from a fresh clone of c42427b with an empty build folder, which built both
levels' release 1.1 layouts from RTL to GDS, the ECO of each, ran the sign-off command with its
release bars at both levels and every own check. Later commits change records and documents, and add the make target of the ECO picture.
Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with
parasitics extracted from the routed layouts. Release 1.1's figures (R021) stand in brackets where
they differ.

| Target (the specification's) | Limit | Slice | Top | Source in R024 |
|---|---|---|---|---|
| Merge of one burst, `depth_ready` high | 512 cycles | 512 | 512 | bench, workload run |
| Macro data pins to depth record | at most 14 cycles | 12 | 12 | bench, workload run |
| Setup slack at 888.9 ps, both modes | at least 0 | +32.7 ps (+44.8), on the ECO's zero test | +49.9 ps (shift +652.3 ps) | slack |
| Hold slack, both modes | at least 0 | +9.8 ps | +12.9 ps | slack |
| Flat timing across both levels | at least 0 | func +13.3 ps (+31.0) setup, +8.2 ps (+12.0) hold; shift +649.7 ps setup, +8.2 ps hold | | `make flat-timing` |
| Slice port budgets, both sides | no negative margin | least 7.0 ps (hold of `scan_in`) | least 19.0 ps (hold of `scan_in`) | `hacc_slice_budgets.txt` |
| Cells (estimates: slice 26,000, top 15,000) | at most the locked 52,000 and 30,000 | 18,235 synthesized, 24,995 placed (320 spares and the ECO's 5 included) | 21,923 synthesized, 52,028 placed (800 spares included) | size, placement |
| Die area (the lock's outline goals) | slice 23,000 um2, top 300,000 um2 | 22,756 um2 | 296,998 um2 | goals |
| Utilization (the slice's target) | slice 52% | 52.8% of the core placed, 55% with the routed cells | 67%, slices and macro included | `make slice-check`, placement |
| Channels between slices | at most 12 um | | 9.98 um | `scripts/top_check_floorplan.py` |
| SLVT share | at most 25% | 4.67% | 6.92%, both levels' cells | `scripts/vt_share.py` |
| Static IR per core rail | slice 0.5%, top 2.0% | 0.41% | 1.60% VDD, 1.18% VSS, 1.13% VDDA (readout macro at 40 mW) | ir |
| Readout macro pins, own power | at most 2% per net | | 1.59% VDD at 40 mW, 0.42% VDDA at 15 mW, 0.24% VSS at 55 mW | `make macro-ir` |
| Power | | 49.9 mW | 463.3 mW | power |
| Scan chains shifted | every chain | 4 | 39 (the slices' 32 and the top's 7) | `make scan-shift` |
| Coverage | 90% lines and branches | 100% / 100% | 99.8% / 99.5% | coverage |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% / 95% | 93.3% / 85% | mutants |
| ECO frozen check: cells added, removed, resized, moved; nets rerouted | metal-only (the release's aim) | 5, 0, 0, 0; 21 (placement ECO, a miss of the aim) | 0, 0, 0, 0; 7 | frozen |
| Whole sign-off, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 32 checks | `signoff run --release` |

Figures that rest on the kit's `fakeram_256x128` view (an abstract with one timing view, which the
sign-off command derates by 10%) or on the readout macro's stand-in views are estimates: the SRAM paths'
timing, and the power and IR at the SRAMs and the macro.

## Closed and open

Release 1.0 is signed off (R014), release 1.1 by R021 at f8105e4, and release 1.2 by its release run
R024 at commit c42427b: SIGNOFF PASS at both levels under the sign-off command's release bars, every
own check passing and `make handoff` passing (`runs/r024-release-run.rst`). Later commits change
records and documents, and add `make slice-eco-image`, which draws the picture of the slice's ECO
nets in the release notes. CI (`.ci/run` with an empty HOME, on a fresh clone with no build folder)
passed at b2582ab (10 minutes 8 seconds), 2e7f983 (8 minutes 17 seconds) and 0b7dbca (9 minutes 38
seconds); the commits after 0b7dbca change this README and the wording of a run record.

Closed in release 1.2:

- A pixel with no photon no longer gains confidence: confidence grows only when the merged peak
  count is 1 or more (review row S34). The specification, the reference model with its unit tests,
  the workload's expected records and the testbench changed with it; the bench's new `confidence`
  part runs at both levels.
- ID[7:0] is the revision and reads 0x02, so ID reads 0x48414302.
- Both as an ECO on release 1.1's final layouts, rebuilt by make (their DEFs' hashes equal a fresh
  build of f8105e4, R022): spare cells at the top (an XOR2 and an AO22, 798 of 800 left) and, at the
  slice, five new cells and two spare inverters (318 of 320 left). The ECO routes only the changed
  nets with every other wire held; M5 and M6 of the slice and M5 to M9 of the top are unchanged, and
  no release 1.1 cell moved. Equivalence, the RTL check and gate-level simulation run on the patched
  netlists against release 1.2's RTL. The slice's LEF abstract equals release 1.1's, pin by pin.
- The hand-off carries release 1.2's views, the release note (`release_note.rst`) and a check that
  each netlist is the one of its level's final DEF.

Closed in release 1.1:

- Slice port budgets that both levels meet. The slice's SDCs set each port group's budget between
  the top's worst spine delay and the slice's least room (the specification's Slice port budgets),
  and the top is synthesized and laid out against budget views of the slice, in which each
  functional port arc equals its budget (`scripts/budget_views.py`). The budget table has no
  negative margin on either side in any group, mode or corner, and fails if one appears (R015).
- Spare cells at both levels for metal-only fixes: 32 groups of ten in the slice on an 18 um grid,
  80 at the top on a 26.5 um grid along the spine and in the south strip, named `spare_*`, flops
  included (R016).
- The route ECO stage runs at both levels and puts one delay cell ahead of each endpoint below its
  hold margin (12 ps in the slice, 15 ps at the top). Every R014 margin is kept: slice, top and flat
  setup and hold.
- The top's shift-mode SDC says what `test_mode` does: it holds the readout macro's burst request
  low, and the resets still pass through their synchronizers.
- Releases are named by commit in the table above, and `make signoff RELEASE=1` applies the sign-off
  command's release bars. `runs/signoff.csv` was renewed by recorded runs (R017) before the release
  run.

Closed in release 1.0 and kept: the specification, interface, integration notes and design review
table (`doc/`, rows R1 to R11 and S1 to S33); the RTL of both levels at full size (BIN_WIDTH = 10),
the readout macro's views, the reference model and the testbench with twelve runs of 21 parts; the
locked limits with the outline goals; the hand-off with the readout macro's drop-in contract and
`make macro-accept` (R011); CI (`.ci/run`).

Open and not checked:

- The slice's patch is not metal-only, the aim of release 1.2: no tree of the spare cells met the
  timing of the peak count (237 ps short with spares alone, R022), so the patch adds five cells on
  sites that filler cells held, which changes the device layers at those sites. The top's patch is
  metal-only.
- The confidence rule tests the merged peak count, not this burst's photons: at k = 0 a single
  stray count reaches confidence 15 with peak count 1, and at k = 1 to 7 a target that has left keeps
  gaining until its history has decayed (specification, Peak, confidence and metadata). The
  integration notes ask the point-cloud engine to weigh confidence with the peak count.
- Flat hold at the `depth_data` ports reads 8.2 ps (12.0 in R021) because the SDC's port reference,
  the register nearest the mean clock arrival, moved from a slice register to a spine register with
  a smaller common clock path to the depth FIFO (R022). The slice mutant check passed at 86.7%
  against its 85% bar; one run in development read 83.3% when a proof that sets a clock-gate
  mutant aside hit its time limit.
- The top's DRC deck runs on 614 windows of 10 um, about a fifth of the die, as the sign-off command
  samples a die of this size; the rest of the top is checked only by the router's own rule check. The
  slice's deck ran on 49 of its 242 windows.
- Mutant survivors that no port can show, tried again with directed cases in release 1.0. At the top:
  the AHB slave's HREADY condition in the address phase (`data_valid` already needs HREADY, so it
  differs only when HREADY is low in HACC's own OKAY data phase, which AHB-Lite never gives; 200,000
  random legal bus cycles gave no difference), the reset value of the core's configuration
  acknowledge (the START it lets through is dropped by the core-alive term, and the copy it loads is
  read only with a START), the bridge's reload after START (the copy feeds nothing else, review row
  S33) and the frames-since-reset field twice. At the slice: the frames field twice, the confidence
  saturation constant (a 262-burst static scene shows the record's confidence capped at 15 either
  way), the collision register's reset and a clock gate's test enable held at 1.
- The readout macro's LATENCY item (two-cycle, in-order return) is checked by hand from the sensor
  team's datasheet or model when the real views arrive.
- The slice side of three hold budgets is thin in flat timing (7.0 ps on `scan_in`, 8.2 ps on the
  record control outputs, 9.7 ps on `scan_out`), while the slice's own sign-off reads 14.2, 45.4
  and 48.1 ps there; flat timing reads the slice's hold a few ps worse than the slice alone does.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It runs the reference model's unit tests and the X check, the sign-off command's function groups (lock,
design and testbench at both levels, mutants and coverage at the top, whose bench holds the eight
slices), the slice through placement with its placed-design, floorplan and scan checks and the
equivalence of its placed netlist with the RTL, and the early constraint checks at both levels; the
top's early check reads the top's netlist, whose synthesis needs the slice's views, so CI also
routes the slice and writes its views. `make` builds every result from the committed files, up to the slice's
views and the placed top; `make signoff` rebuilds both levels to GDS and runs the sign-off command and
the project's own checks (`RELEASE=1` applies the release bars, `RECORD=1` renews
`runs/signoff.csv`), and `make handoff` gathers the hand-off files and reports in `build/handoff`
with a manifest. `make slice-eco` and `make top-eco` build release 1.2's ECO layouts from release
1.1's, and `make slice-eco-probe` and `make top-eco-probe` read the base's slack where each patch
taps it. `make macro-accept MACRO_VIEWS=DIR MACRO_LATENCY=2` checks delivered readout macro views
against the drop-in contract, and `make readme-image` draws the picture above from the routed top.

The project needs the `signoff` command (the sign-off, configured in `signoff/`), OpenROAD-flow-scripts,
OpenROAD, KLayout, Verilator, Python 3 with pytest, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, which also gives their versions and which tool runs each step.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/`, `top/` (release 1.2) |
| `eco/` | release 1.1's RTL as a reverse patch, and the ECO patches of both levels |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model, generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing and report scripts by level |
| `views/zone_readout/` | the readout macro's LEF, Liberty and Verilog stub, with their generator |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | run table and records |
| `tools/` | everything tied to a particular tool |
