# HACC

HACC is the motion-compensated photon histogram accumulator for one 64 x 64-pixel zone of a SPAD flash
lidar SoC, in ASAP7. One layout serves two speed grades, 1.125 GHz (888.9 ps) and 1.2 GHz (833.3 ps),
binned at test. After every laser burst the zone's readout macro hands over 32 bins of 8-bit counts for
each of the 4,096 pixels, and HACC merges them into a per-pixel history in SRAM within 512 cycles
(455 ns at 1.125 GHz, 427 ns at 1.2 GHz): it shifts the history by its 8 x 8 block's depth shift, lets
it decay, adds the fresh counts with saturation, resets it when a new echo occludes the old one, and
emits a 32-bit depth record per pixel, whose confidence counts the consecutive bursts in which the
pixel's own fresh counts showed the echo at the predicted depth. The top level `hacc_top` holds the readout macro `zone_readout`
as a black box, the spine, the shift table, the depth FIFO and the AHB-Lite registers; eight copies of
the hardened slice `hacc_slice` (each with six 256 x 128 SRAMs) stand as mirrored pairs on both sides
of the spine.

<img src="doc/images/hacc_top_routed.png" alt="routed top level" width="120"> <img src="doc/images/hacc_slice_routed.png" alt="routed slice" width="80">

The routed top (300.5 x 988.2 um, readout macro on the north edge, ports on the south edge) and the
routed slice (105.7 x 216.0 um, SRAMs on its outer edge, pins on the spine side) of release 1.4, drawn
by `make readme-image` and `make slice-readme-image` from the layouts that the recorded run R038
signed (final DEFs: top fd18360c6cd8, drawn in R038's fresh clone of 7d6e5e8; slice 639a860af8e8,
unchanged since R036, whose tree drew it).

## Releases

| Release | Commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | 96fe7d1 | R014 | SIGNOFF PASS at the slice (29 checks) and the top (31) |
| 1.1 | f8105e4 | R021, with the release bars (R018 to R020 were cut off or failed; see the run record) | SIGNOFF PASS at the slice (29 checks) and the top (31), release bars at both |
| 1.2 | c42427b | R024, with the release bars (R023 renewed the recorded figures) | SIGNOFF PASS at the slice (30 checks, frozen included) and the top (32), release bars at both |
| 1.3 | 7836ac6 | R033, with the release bars (R031 renewed the recorded figures; R032 was stopped after the 1.125 GHz top failed the record check, see the run record) | SIGNOFF PASS in all four configurations, release bars at all: the slices 29 checks each, the tops 31 each |
| 1.4 | not released | none yet: the recorded run R038 at 7d6e5e8 signed all four configurations without the release bars | SIGNOFF PASS in all four configurations (slices 28 checks, tops 30), the record written, not compared |

A release is named by its commit; the repository carries no tags. Each release builds from its
commit with `make signoff` and `make handoff`. Release notes: `doc/release-1.0.rst` to
`doc/release-1.4.rst`.

Release 1.4 changes the confidence rule. A burst sees its echo on the track when the fresh counts in
the three bins around the predicted bin (stored last peak plus the block's shift) reach CONF_MIN, a
new register at 0x018 (reset value 7, from a background of up to 2 counts a bin, so up to 6 in three
bins; 0 acts as 1). The confidence then rises by one if the new peak also lies within one bin of the
prediction, and is 0 otherwise. ID reads 0x48414303. Latency (12 cycles), merge (512 cycles) and
every other port's behaviour are those of release 1.3, except the AHB-Lite port after its reset:
a transfer in the first two `hclk` cycles after `hresetn` rises now waits until the slave's reset
has ended and is then served with its effect, where release 1.3 answered it OKAY and dropped it.
`scan_en` is timed at the top in shift mode and in flat timing, and has a port group of its own in
the slice's SDCs. Both levels are laid out anew, closed at 833.3 ps and signed at both grades by
release 1.3's four configurations and limits. Release 1.3 stays released at 7836ac6 and builds from
it.

## Targets and results

Every figure below comes from the recorded run R038 of release 1.4 (`make signoff RECORD=1
THREADS=8` from a fresh clone of 7d6e5e8 with an empty build folder, see
`runs/r038-recorded-run.rst`), which ran the sign-off command in all four configurations, writing
the record, and every own check at both grades, and from `make handoff HANDOFF_RUN=R038` in its
clone. It is not a release run: the release bars were not applied. Timing is at the slow corner
(SS, 0.63 V, 100 C) for setup and the fast corner for hold, with parasitics extracted from the
routed layouts. The figures of R036 (release 1.4's layouts before the AHB mend, at 3d44cda) stand
in brackets where they differ.

| Target (the specification's) | Grade | Limit | Slice | Top | Source in R038 |
|---|---|---|---|---|---|
| Merge of one burst, `depth_ready` high | both | 512 cycles | 512 | 512 | bench, workload run |
| Macro data pins to depth record | both | at most 14 cycles | 12 | 12 | bench, workload run |
| Setup slack, functional mode | 1.2 GHz (833.3 ps) | at least 0 | +39.8 ps | +22.1 ps (+42.5) | slack |
| Setup slack, functional mode | 1.125 GHz (888.9 ps) | at least 0 | +95.4 ps | +77.7 ps (+98.1) | slack |
| Setup slack, shift mode (200 MHz) | 1.2 GHz / 1.125 GHz | at least 0 | +754.6 ps | +584.7 ps / +640.3 ps (+598.2 / +653.8) | slack |
| Hold slack, both modes | both | at least 0, not below release 1.3's | +14.2 ps (release 1.3: +13.5) | +22.1 ps (+19.7; release 1.3: +19.7) | slack |
| Flat timing across both levels, setup | 1.2 GHz / 1.125 GHz | at least 0 | +7.1 ps / +62.7 ps (+33.8 / +89.4) | | `make flat-timing`, sign-off parasitics of each corner |
| Flat timing, hold | both | at least 0, not below release 1.3's | +14.4 ps (release 1.3: +14.0) | | `make flat-timing` |
| Slice port budgets, both sides | both | no negative margin | least 7.2 ps (hold of `scan_in`) (8.6) | least 21.5 ps (hold of `in_fresh`) (19.1) | `hacc_slice_budgets.txt` |
| `scan_en` budget in shift mode (timed since R037) | both | no negative margin | setup 727.3 ps, hold 18.3 ps | setup 171.9 ps, hold 132.2 ps | `hacc_slice_budgets.txt` |
| New confidence term, setup at 833.3 ps | 1.2 GHz | at least 0 | window sum +52.0 ps, compare +313.1 ps | | `scripts/confidence_paths.tcl` on R034's slice run |
| Cells (estimates: slice 26,000, top 15,000) | | at most the locked 52,000 and 30,000 | 18,757 synthesized, 26,639 placed (320 spares included) | 22,226 synthesized, 59,321 placed (800 spares included) (22,201 / 60,923) | size, placement |
| Die area (the lock's outline goals) | | slice 23,000 um2, top 300,000 um2 | 22,826 um2 | 296,998 um2 | goals |
| Utilization (the slice's target) | | slice 52% | 55.3% with the routed cells | 67%, slices and macro included | `make slice-check`, placement |
| Channels between slices | | at most 12 um | | 9.98 um | `scripts/top_check_floorplan.py` |
| SLVT share | | at most 25% | 7.89% | 9.43%, both levels' cells (9.57%) | `scripts/vt_share.py` |
| Static IR per core rail | 1.2 GHz / 1.125 GHz | slice 0.5%, top 2.0% | 0.41% / 0.38% | VDD 1.71%, VDDA 1.20%, VSS 1.30% / VDD 1.60%, VDDA 1.13%, VSS 1.21% | ir |
| Readout macro pins, own power | 1.2 GHz / 1.125 GHz | at most 2% per net | | 1.70% VDD at 42.7 mW, 0.45% VDDA at 16.0 mW, 0.26% VSS at 58.7 mW / 1.59%, 0.42%, 0.24% at 40, 15 and 55 mW | `make macro-ir` |
| Power | 1.2 GHz / 1.125 GHz | | 53.8 / 50.3 mW | 498.9 / 466.9 mW (498.6 / 466.5) | power |
| Scan chains shifted | | every chain | 4 | 39 (the slices' 32 and the top's 7) | `make scan-shift` |
| Coverage | | 90% lines and branches | 100.0% / 100.0% | 99.8% / 99.5% | coverage |
| Mutants | | 85% of 30, 70% of 20 in control | 86.7% / 95% | 93.3% / 90% (93.3% / 85%) | mutants |
| Whole sign-off | 1.125 GHz | SIGNOFF PASS | SIGNOFF PASS, 28 checks, record written | SIGNOFF PASS, 30 checks, record written | `signoff run --record` |
| Whole sign-off | 1.2 GHz | SIGNOFF PASS | SIGNOFF PASS, 28 checks, record written | SIGNOFF PASS, 30 checks, record written | `signoff run --record` |
| Whole sign-off under the release bars | both | SIGNOFF PASS | not run | not run | |

Figures that rest on the kit's `fakeram_256x128` view (an abstract with one timing view, which the
sign-off command derates by 10%) or on the readout macro's stand-in views are estimates: the SRAM paths'
timing, and the power and IR at the SRAMs and the macro.

## Closed and open

Release 1.4 is not released. The recorded run R038 from a fresh clone of 7d6e5e8 signed both levels
at both grades (SIGNOFF PASS in all four configurations, writing `runs/signoff.csv`), every own
check passed, and `make handoff HANDOFF_RUN=R038` passed in that clone. The release run under the
release bars, which compares the figures with that record, has not been run; it is the next step.
Release 1.3 stays released at 7836ac6 (R033). CI (`.ci/run` with an empty HOME, on a fresh clone
with no build folder, started with an emptied environment that held only the system's PATH)
passed at 8089143 in 16 minutes 9 seconds at THREADS=4, installing pytest and tkinter for the
system's Python from apt; the commits after it change README.md only.

Closed in release 1.4:

- AHB-Lite transfers right after the bus reset: the slave samples `hresetn` with each address phase,
  and a transfer taken while its synchronized reset still lasts waits with `hreadyout` low and is
  then served with its effect (reads, writes, STATUS clears, a START, and an ERROR that sets
  BUSERR). The `ahb_reset` bench run checks transfers in the first and second `hclk` cycle after the
  rise cycle by cycle; it failed on the slave before the mend (R037).
- `scan_en` timed in shift mode: the top's shift-mode SDCs time it as an input of both clocks
  (only `test_mode` is held), the top's flow gives it a port buffer and sees its hold, flat timing
  reaches the slices' `scan_en` pins, and the slice SDCs give it a port group of its own, so the
  budget check fails a shift-mode group with no flat path (seen to fail on such an input in R038).
  Its margins are in the table above.
- The documents give the status delay in ns (32.0 ns at 1.125 GHz, 31.5 ns at 1.2 GHz; CORE_RESET
  within 6.0 ns of the core's reset and 29.1 / 28.2 ns of its release), BUSY's fall against a
  burst's last words, the unspecified delay from START to group 0, what a read returns, the bus
  reset rows, the readout macro's hold floor, and the order of `in_group` and the cycle of
  `collision` at the slice.
- No ECO script or metal patch of an earlier layout is kept: the route ECO is a stage of the flow
  and ran again on the new layout.

- Confidence from this burst's own echo (specification, Peak, confidence and metadata): the window
  f[t-1] + f[t] + f[t+1] at the predicted bin t against CONF_MIN, selected and summed at e7 and
  compared at e8, off the final peak comparison. It replaces release 1.3's zero test. The stray count
  at k = 0 and the target that has left now read confidence 0 from the first burst without an echo.
- CONF_MIN at 0x018 (10 bits, reset value 7, 0 acting as 1), snapshotted at START and carried to
  the slices beside WINDOW on ten new slice pins with the beat settings' budgets. ID 0x48414303.
- Reference model, workload and testbench follow the rule. A directed run `confidence_window`
  works the specification's cases on scenes with the workload's background. The bench checks the
  edge at which `shift_ready` falls, so `tb/pending` is empty. A slice bench (`make slice-bench`)
  drives one slice with its settings drawn per beat (review row F4). Records that the rule changed:
  929 of the workload's 20,480 (the confidence field only), the confidence part of
  `decay+confidence`, which runs at CONF_MIN 1, and ID and CONF_MIN in `ahb` and `ahb_reset`.
- Review rows F1 to F7 (doc/design_review.rst); F5 to F7 fixed the specification's wording.
- Proofs of release 1.4 against release 1.3 where the logic is unchanged (`formal/release14`).
  Release 1.3's proofs in `formal/release13` compare with release 1.2, so they are run on release
  1.3's tree at 7836ac6, where all seven passed.
- The top's route ECO aims at 27 ps of hold and skips endpoints under 50 ps of setup, so that the
  FIFO's scan hops and `depth_ready`'s path keep release 1.3's hold in sign-off (R034).

Closed in release 1.3 (R033): the 1.2 GHz grade on one layout per level, four RTL changes from timing
readings, the route ECO and port delay cells, the slice's port budgets per grade, the spare mix with
`OR5x2`, and flat timing and macro IR at both grades. Closed in release 1.2 (R024): a pixel with no
photon no longer gains confidence (review row S34), and ID[7:0] is the revision. Closed in release
1.1 (R021): slice port budgets that both levels meet, spare cells at both levels, the route ECO
stage, and the release bars. Closed in release 1.0 and kept: the specification, interface,
integration notes and design review table (`doc/`), the RTL at full size (BIN_WIDTH = 10), the
readout macro's views, the reference model and the testbench, the locked limits, the hand-off with
the readout macro's drop-in contract, and CI.

Open and not checked:

- Release 1.4's release run under the release bars from a fresh clone is not run, so release 1.4 is
  not released. `make handoff HANDOFF_RUN=R038` passed in R038's clone (67 files), from a tree whose
  only change was the renewed `runs/signoff.csv`.
- The 1.2 GHz grade assumes that the readout macro keeps its drop-in contract at 833.3 ps: two-cycle,
  in-order return within 1.67 ns, one group a cycle, and 42.7 mW digital and 16.0 mW quiet. The top's
  hold was closed against the stand-in's minimum clock-to-output of 580.0, 407.7 and 301.0 ps at SS,
  TT and FF, so a delivered macro must keep that floor. Both stay open until the sensor team
  confirms them with the real views; the LATENCY item of `make macro-accept` is checked by hand at
  both grades.
- The top's setup at 833.3 ps is +22.1 ps, and flat timing reads +7.1 ps, on the port path
  `shift_data[14]` to `u_south_shadow.shift_ready`, which carries four delay cells of the hold
  repairs (R038; R036: +42.5 and +33.8 ps on other paths).
- CONF_MIN is snapshotted twice on its way (the control stage and the sequencer's burst copy), so a
  fault in one copy alone is masked by the other and no bench run sees it. The bench never drives a
  confidence to 255, so the 8-bit saturation is untested. Release 1.3's slice and shadow proofs
  match registers by name without modelling their clocks, so a register moved to another clock would
  pass them; `formal/release14` models the clocks.
- Flat timing reads the top's ports against the mean clock arrival over both levels' registers,
  which lies 60 to 120 ps after the south strip's port registers; the top's own sign-off reads them
  against a reference register that it picks, and that pick moves between layouts (R034).
- Thin budgets: the least margin of the slice budget table is 7.2 ps on the slice's side, at the
  hold of `scan_in`, and 21.5 ps on the top's, at the hold of `in_fresh` (R038's hand-off files,
  made by `make handoff HANDOFF_RUN=R038` in its clone). `scan_en` keeps 18.3 ps of hold inside the
  slice.
- DRC is sampled by the sign-off command at both levels (49 of the slice's 242 windows of 10 um and 614 of the top's 3069 in each configuration), the rest checked only by the
  router's own rule check.
- Mutant survivors that no port can show: at the slice the H1 clock gate's test enable, two frame-count bits, the confidence's saturation constant and the collision register's reset; at the top two frame-count bits, the bridge's acknowledge reset value and reload term (R038; the `hready` gating, a survivor in R036, is now caught). The slice's score is 86.7% against release
  1.3's 90.0% (R033), the H1 clock gate's test enable surviving again as in R031.
- The top's route ECO now puts about 7,300 delay cells in (R037; about 5,400 before it held the scan
  enables' hold, and about 2,400 with release 1.3's settings), which costs area and a little power.
- The slice's die is 0.270 um wider than release 1.3's (105.408 um), because the floorplan sizes it
  from the synthesized netlist at 52%.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It runs the reference model's unit tests, the X check and the slice bench, the sign-off command's function groups (lock,
design and testbench at both levels, mutants and coverage at the top, whose bench holds the eight
slices, and the lock check of the 1.2 GHz configurations), the slice through placement with its
placed-design, floorplan and scan checks and the equivalence of its placed netlist with the RTL, and
the early constraint checks at both levels and both grades; the
top's early check reads the top's netlist, whose synthesis needs the slice's views, so CI also
routes the slice and writes its views. `make` builds every result from the committed files, up to the slice's
views and the placed top; `make signoff` rebuilds both levels to GDS and runs the sign-off command in all four configurations
and the project's own checks at both grades (`GRADE=1125` or `GRADE=1200` signs one grade alone,
`RELEASE=1` applies the release bars, `RECORD=1` renews `runs/signoff.csv`), and `make handoff`
gathers the hand-off files and both grades' reports in `build/handoff` with a manifest. `make
macro-accept MACRO_VIEWS=DIR MACRO_LATENCY=2` checks delivered readout macro views against the
drop-in contract (`GRADE=1200` at the 1.2 GHz grade's period and power), `make readme-image` draws
the picture above from the routed top, and `sh formal/release14/run.sh` runs the proofs of release
1.4 against release 1.3 (`formal/release13` holds release 1.3's proofs against release 1.2, which run
on release 1.3's tree).

The project needs the `signoff` command (the sign-off, configured in `signoff/`), OpenROAD-flow-scripts,
OpenROAD, KLayout, Verilator, Python 3 with pytest, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, which also gives their versions and which tool runs each step.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/`, `top/` (release 1.4) |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model, generated cases |
| `constraints/` | SDC by level, speed grade and mode |
| `formal/` | proofs of each release's RTL against the one before |
| `flow/` | floorplan, grid, placement, clock tree, routing and report scripts by level |
| `views/zone_readout/` | the readout macro's LEF, Liberty and Verilog stub, with their generator |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both grades and the locked limits (a pending list would be `tb/pending`; it is empty) |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | run table and records |
| `tools/` | everything tied to a particular tool |
