# HACC

HACC is the motion-compensated photon histogram accumulator for one 64 x 64-pixel zone of a SPAD flash
lidar SoC, in ASAP7. One layout serves two speed grades, 1.125 GHz (888.9 ps) and 1.2 GHz (833.3 ps),
binned at test. After every laser burst the zone's readout macro hands over 32 bins of 8-bit counts for
each of the 4,096 pixels, and HACC merges them into a per-pixel history in SRAM within 512 cycles
(455 ns at 1.125 GHz, 427 ns at 1.2 GHz): it shifts the history by its 8 x 8 block's depth shift, lets
it decay, adds the fresh counts with saturation, resets it when a new echo occludes the old one, and
emits a 32-bit depth record per pixel. The top level `hacc_top` holds the readout macro `zone_readout`
as a black box, the spine, the shift table, the depth FIFO and the AHB-Lite registers; eight copies of
the hardened slice `hacc_slice` (each with six 256 x 128 SRAMs) stand as mirrored pairs on both sides
of the spine.

<img src="doc/images/hacc_top_routed.png" alt="routed top level" width="120"> <img src="doc/images/hacc_slice_routed.png" alt="routed slice" width="80">

The routed top (300.5 x 988.2 um, readout macro on the north edge, ports on the south edge) and the
routed slice (105.4 x 216.0 um, SRAMs on its outer edge, pins on the spine side) of release 1.3, drawn
by `make readme-image` and `make slice-readme-image` from the layouts that the release run R033
signed (the pictures were drawn from R031's layouts, whose final DEFs have the same SHA-256 as
R033's).

## Releases

| Release | Commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | 96fe7d1 | R014 | SIGNOFF PASS at the slice (29 checks) and the top (31) |
| 1.1 | f8105e4 | R021, with the release bars (R018 to R020 were cut off or failed; see the run record) | SIGNOFF PASS at the slice (29 checks) and the top (31), release bars at both |
| 1.2 | c42427b | R024, with the release bars (R023 renewed the recorded figures) | SIGNOFF PASS at the slice (30 checks, frozen included) and the top (32), release bars at both |
| 1.3 | 7836ac6 | R033, with the release bars (R031 renewed the recorded figures; R032 was stopped after the 1.125 GHz top failed the record check, see the run record) | SIGNOFF PASS in all four configurations, release bars at all: the slices 29 checks each, the tops 31 each |

A release is named by its commit; the repository carries no tags. Each release builds from its
commit with `make signoff` and `make handoff`. Release notes: `doc/release-1.0.rst` to
`doc/release-1.3.rst`.

Release 1.3 adds the 1.2 GHz grade with release 1.2's function and cycle behaviour (ID still reads
0x48414302, latency 12 cycles, merge 512 cycles). Both levels are laid out anew, closed at 833.3 ps at
SS and signed off at both periods by four configurations: `signoff/hacc_slice.toml` and
`signoff/hacc_top.toml` at 1.125 GHz, `signoff/hacc_slice_1200.toml` and `signoff/hacc_top_1200.toml`
at 1.2 GHz, each pair on the same GDS. Four RTL changes take work off paths that missed at 833.3 ps
(R025, R029): the confidence rule's zero test reads the registered group winners, the T1 capture gates
open on the registered request count, shift_ready's next value selects among completion terms formed
from registers, and every record is written at the depth FIFO's write pointer. Each is proved equal
to release 1.2 at its outputs (`formal/release13`) and passes the locked testbench at both grades.

## Targets and results

Every figure below comes from the release run R033 of release 1.3 (`make signoff RELEASE=1
THREADS=8` and `make handoff` from a fresh clone of 7836ac6 with an empty build folder, see
`runs/r032-release-runs.rst`), which ran the sign-off command in all four configurations with the
release bars and every own check at both grades. Its figures equal those of the recorded run R031
at db4882b (`runs/r030-recorded-runs.rst`) except the slice's mutant score. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the
fast corner for hold, with parasitics extracted from the routed layouts. Release 1.2's figures (R024,
at 1.125 GHz only) stand in brackets where they differ.

| Target (the specification's) | Grade | Limit | Slice | Top | Source in R033 |
|---|---|---|---|---|---|
| Merge of one burst, `depth_ready` high | both | 512 cycles | 512 | 512 | bench, workload run |
| Macro data pins to depth record | both | at most 14 cycles | 12 | 12 | bench, workload run |
| Setup slack, functional mode | 1.2 GHz (833.3 ps) | at least 0 | +42.4 ps | +34.1 ps | slack |
| Setup slack, functional mode | 1.125 GHz (888.9 ps) | at least 0 | +98.0 ps (+32.7) | +89.7 ps (+49.9) | slack |
| Setup slack, shift mode (200 MHz) | 1.2 GHz / 1.125 GHz | at least 0 | +764.6 ps | +618.4 ps / +674.0 ps (the crossings' bound follows the grade) | slack |
| Hold slack, both modes | both | at least 0, not below release 1.2's | +13.5 ps (+9.8) | +19.7 ps (+12.9) | slack |
| Flat timing across both levels, setup | 1.2 GHz / 1.125 GHz | at least 0 | +31.6 ps / +87.2 ps (+13.3 at 1.125 GHz) | | `make flat-timing`, sign-off parasitics of each corner |
| Flat timing, hold | both | at least 0 | +14.0 ps (+8.2) | | `make flat-timing` |
| Slice port budgets, both sides | both | no negative margin | least 3.3 ps (hold of `scan_en` and `scan_in`) | least 19.1 ps (hold of `scan_en` and `scan_in`) | `hacc_slice_budgets.txt` |
| Cells (estimates: slice 26,000, top 15,000) | | at most the locked 52,000 and 30,000 | 18,320 synthesized, 26,002 placed (320 spares included) | 22,036 synthesized, 59,080 placed (800 spares included) | size, placement |
| Die area (the lock's outline goals) | | slice 23,000 um2, top 300,000 um2 | 22,768 um2 (22,756) | 296,998 um2 | goals |
| Utilization (the slice's target) | | slice 52% | 55.1% with the routed cells | 67%, slices and macro included | `make slice-check`, placement |
| Channels between slices | | at most 12 um | | 9.98 um | `scripts/top_check_floorplan.py` |
| SLVT share | | at most 25% | 7.06% | 9.14%, both levels' cells | `scripts/vt_share.py` |
| Static IR per core rail | 1.2 GHz / 1.125 GHz | slice 0.5%, top 2.0% | 0.43% / 0.41% | VDD 1.71%, VDDA 1.20%, VSS 1.27% / VDD 1.60%, VDDA 1.13%, VSS 1.19% | ir |
| Readout macro pins, own power | 1.2 GHz / 1.125 GHz | at most 2% per net | | 1.70% VDD at 42.7 mW, 0.45% VDDA at 16.0 mW, 0.26% VSS at 58.7 mW / 1.59%, 0.42%, 0.24% at 40, 15 and 55 mW | `make macro-ir` |
| Power | 1.2 GHz / 1.125 GHz | | 53.5 / 50.1 mW | 498.2 / 466.2 mW | power |
| Scan chains shifted | | every chain | 4 | 39 (the slices' 32 and the top's 7) | `make scan-shift` |
| Coverage | | 90% lines and branches | 100.0% / 100.0% | 99.8% / 99.5% | coverage |
| Mutants | | 85% of 30, 70% of 20 in control | 90.0% / 95% (R031: 86.7%) | 93.3% / 85% | mutants |
| Whole sign-off | 1.125 GHz | SIGNOFF PASS under the release bars | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks | `signoff run --release` |
| Whole sign-off | 1.2 GHz | SIGNOFF PASS under the release bars | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks | `signoff run --release` |

Figures that rest on the kit's `fakeram_256x128` view (an abstract with one timing view, which the
sign-off command derates by 10%) or on the readout macro's stand-in views are estimates: the SRAM paths'
timing, and the power and IR at the SRAMs and the macro.

## Closed and open

Release 1.3 is released at 7836ac6: the release run R033 from a fresh clone signed it in all four
configurations under the release bars (SIGNOFF PASS at both levels and both grades), every own check
and `make handoff` passed. The commits after 7836ac6 change runs/, doc/ and README.md only. Release
1.2 stays signed off by R024 at c42427b and builds from that commit. CI (`.ci/run` with an empty
HOME, on a fresh clone with no build folder, started with an emptied environment) passed at ea3c642
in 13 minutes 21 seconds at THREADS=4; the commit after it changes README.md only.

Closed in release 1.3:

- The 1.2 GHz grade on one layout per level. The locked 1.2 GHz limits, the four sign-off
  configurations, the SDCs of each level, grade and mode (the slice's shift SDC serves both grades),
  and design descriptions that run the bench at each grade's period. Both levels are synthesized,
  placed, routed and repaired against the 1.2 GHz SDCs, and the top against the slice's 1.2 GHz
  budget views.
- Four RTL changes from timing readings, each without a change at any port (review rows S40 to S43,
  proofs in `formal/release13`, the locked bench at both grades). The confidence zero test reads the
  eight registered group winners beside the final peak comparison (R025: -22.9 ps alone at 833.3 ps).
  The T1 capture gates open on the registered request count, not the macro's late `readout_valid`
  (R025: -5.7 ps at their enables). shift_ready's next value selects among per-row completion terms
  formed from registers, and every record is written at the depth FIFO's write pointer, so
  `depth_ready` leaves the store gates' enables (R029: -5.2 ps on the south input ports).
- Flow changes from the readings: the route stage's hold ECO aims at 16 ps in the slice and 22 ps at
  the top (the router's one extraction read FF hold 2 to 7 ps above sign-off's), skips output ports
  and, at the top, endpoints with under 60 ps of setup; two BUFx2 at each depth port of the top and at
  the slice's scan and record control ports give their hold budgets room; the top's slew repair aims
  5% under the limit; and every layout stage names its SDC, since a changed SDC once left a stale
  placement (R030).
- The slice's port budgets at 833.3 ps split each group's setup slack about evenly between the top
  and the slice (R026); each 1.125 GHz budget is the 1.2 GHz one plus 27.8 ps, the peak count's is
  half the period at each grade.
- The slice's spare groups hold an `OR5x2`, a `NAND2x2` and a `NOR2x2` in place of the `OA21x2` and
  the x1 NAND2 and NOR2, so that two neighbouring groups build a ten-input zero test in two levels at
  x2 drive. The count (320), the grid and the names stay.
- Flat timing reads each level's parasitics from the sign-off run of each corner, and runs at both
  grades. The readout macro IR check runs at each grade's power (42.7 and 16.0 mW at 1.2 GHz), and
  `make macro-accept` takes the grade's period.
- `make signoff` signs both grades (`GRADE` one alone), and `make handoff` carries both grades' SDCs,
  budgets and flat and IR reports. Release 1.2's ECO stage and patches left the tree.

Closed in release 1.2 (R024): a pixel with no photon no longer gains confidence (review row S34), and
ID[7:0] is the revision. Closed in release 1.1 (R021): slice port budgets that both levels meet,
spare cells at both levels, the route ECO stage, and the release bars. Closed in release 1.0 and kept:
the specification, interface, integration notes and design review table (`doc/`), the RTL at full
size (BIN_WIDTH = 10), the readout macro's views, the reference model and the testbench, the locked
limits, the hand-off with the readout macro's drop-in contract, and CI.

Open and not checked:

- The 1.2 GHz grade assumes that the readout macro keeps its drop-in contract at 833.3 ps: two-cycle,
  in-order return within 1.67 ns, one group a cycle, and 42.7 mW digital and 16.0 mW quiet. This stays
  open until the sensor team confirms it with the real views; the LATENCY item of `make macro-accept`
  is checked by hand at both grades.
- `tb/pending` lists one item: the locked bench does not check the cycle at which `shift_ready`
  falls, so a wrong per-row completion or frame test in the shift shadow passes all twelve runs
  (the shadow's proof of review row S42 catches both). The locked bench does not change in release 1.3.
- The confidence rule tests the merged peak count, not this burst's photons: at k = 0 a single
  stray count reaches confidence 15 with peak count 1, and at k = 1 to 7 a target that has left keeps
  gaining until its history has decayed (specification, Peak, confidence and metadata).
- Flat timing reads the top's ports against the mean clock arrival over both levels' registers,
  which lies 60 to 120 ps after the south strip's port registers; the top's own sign-off reads them
  against its own registers. The depth ports hold +24.5 ps flat because of their delay cells.
- Thin budgets: the least margin of the slice budget table is 3.3 ps on the slice's side and 19.1 ps on the top's, both at the hold of `scan_en` and `scan_in` (release 1.2: 7.0 ps at `scan_in`).
- DRC is sampled by the sign-off command at both levels: 49 of the slice's 242 windows of 10 um and 614 of the top's 3069 in each configuration, the rest checked only by the router's own rule check.
- Mutant survivors that no port can show, on lines of release 1.2's list (R033: five at the top and
  four at the slice; R031 had a fifth at the slice, the H1 clock gate's test enable stuck at 1, which
  R033 killed, for reasons this project has not found). They are listed in the run records of R024
  and R033.
- The slice's die is 0.054 um wider than release 1.2's (105.408 um), because the floorplan sizes it
  from the synthesized netlist at 52%.
- T1 now loads in every cycle with requests outstanding, and the depth FIFO writes every record into
  its store; both cost a little power, which the sign-off power figures include.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It runs the reference model's unit tests and the X check, the sign-off command's function groups (lock,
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
the picture above from the routed top, and `sh formal/release13/run.sh` and `south.sh` run the
proofs of release 1.3's RTL changes against release 1.2's.

The project needs the `signoff` command (the sign-off, configured in `signoff/`), OpenROAD-flow-scripts,
OpenROAD, KLayout, Verilator, Python 3 with pytest, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, which also gives their versions and which tool runs each step.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/`, `top/` (release 1.3) |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model, generated cases |
| `constraints/` | SDC by level, speed grade and mode |
| `formal/` | proofs of release 1.3's RTL changes against release 1.2 |
| `flow/` | floorplan, grid, placement, clock tree, routing and report scripts by level |
| `views/zone_readout/` | the readout macro's LEF, Liberty and Verilog stub, with their generator |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both grades and the locked limits (the pending list is `tb/pending`) |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | run table and records |
| `tools/` | everything tied to a particular tool |
