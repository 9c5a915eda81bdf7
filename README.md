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

The routed top of release 1.0 (300.5 x 988.2 um, readout macro on the north edge, ports on the south edge) and the routed
slice (105.4 x 216.0 um, SRAMs on its outer edge, pins on the spine side).

## Targets and results

Release 1.0 is commit 96fe7d1, tagged `v1.0`. Every figure below comes from its release run R014,
`make signoff` and then `make handoff` from a fresh clone of that commit with an empty build folder,
which built both levels from RTL to GDS, gave SIGNOFF PASS at both levels and passed every own check.
Later commits change records and documents only, and the README picture's make target. Timing is at
the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for hold, with parasitics extracted
from the routed layouts.

| Target (the specification's) | Limit | Slice | Top | Source in R014 |
|---|---|---|---|---|
| Merge of one burst, `depth_ready` high | 512 cycles | 512 | 512 | bench, workload run |
| Macro data pins to depth record | at most 14 cycles | 12 | 12 | bench, workload run |
| Setup slack at 888.9 ps, both modes | at least 0 | +33.8 ps | +39.0 ps (shift +651.9 ps) | slack |
| Hold slack, both modes | at least 0 | +9.0 ps | +12.4 ps | slack |
| Flat timing across both levels | at least 0 | func +24.7 ps setup, +9.3 ps hold; shift +648.9 ps setup, +9.3 ps hold | | `make flat-timing` |
| Cells (estimates: slice 26,000, top 15,000) | at most the locked 52,000 and 30,000 | 18,215 synthesized, 23,626 placed | 21,944 synthesized (11,658 registers), 58,971 placed | size, placement |
| Die area (the lock's outline goals) | slice 23,000 um2, top 300,000 um2 | 22,756 um2 | 296,998 um2 | goals |
| Utilization (the slice's target) | slice 52% | 52.6% of the core placed, 54.2% with the routed cells | 67.1%, slices and macro included | `make slice-check`, placement |
| Channels between slices | at most 12 um | | 9.98 um | `scripts/top_check_floorplan.py` |
| SLVT share | at most 25% | 4.50% | 5.17%, both levels' cells | `scripts/vt_share.py` |
| Static IR per core rail | slice 0.5%, top 2.0% | 0.41% | 1.60% VDD, 1.18% VSS, 1.13% VDDA (at 40 mW) | ir |
| Readout macro pins, own power | at most 2% per net | | 1.59% VDD at 40 mW, 0.42% VDDA at 15 mW, 0.24% VSS at 55 mW | `make macro-ir` |
| Scan chains shifted | every chain | 4 | 39 (the slices' 32 and the top's 7) | `make scan-shift` |
| Coverage | 90% lines and branches | 100% / 100% | 99.8% / 99.5% | coverage |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% / 95% | 93.3% / 85% | mutants |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 31 checks | R014 |

Figures that rest on the kit's `fakeram_256x128` view (an abstract with one timing view, which the
sign-off command derates by 10%) or on the readout macro's stand-in views are estimates: the SRAM paths'
timing, and the power and IR at the SRAMs and the macro.

## Closed and open

Both levels are signed off: R014 gave SIGNOFF PASS at the slice and then at the top, with the locked
limits and goals, and the project's own checks passed in the same run. Nothing stands in
`signoff/pending`.

Closed:

- The specification, interface, integration notes and the design review table (`doc/`): review findings
  R1 to R11 of the plan and S1 to S33 of four later reviews of the changed parts, each with the
  testbench run or flow run that covers it. S18, S19, S26 and S28 changed the RTL after the freeze
  (commits 661ed34 and 87f8a06), each with a bench check that failed on the RTL before it.
- The RTL of both levels at full size (BIN_WIDTH = 10), the readout macro's views, the Python reference
  model and the testbench with twelve runs of 21 parts, which the slice's and the top's sign-off both
  run.
- The limits with the outline goals and a size ratio of 1.0. The specification gives the measured sizes
  against the estimates. The quiet supply is judged at 40 mW on every macro net by the sign-off command
  and at 40, 15 and 55 mW on VDD, VDDA and VSS by the own macro IR check.
- `make signoff` as one command from an empty build folder (R014, after the failed try R013, whose
  slice bench list lacked the short-reset part). Its run table, the sign-off summary lines and a
  comparison with R010 are in `runs/r014-release-run.rst`.
- The route ECO stage of the top's flow (R012): slew and capacitance misses and endpoints below the
  10 ps hold margin after routing are repaired on the routed database. The R010 margins are kept: setup
  and hold at each level and flat hold.
- Hand-off (`make handoff`, in R014): each level's routed database, DEF, GDS, LEF, Liberty at three
  corners, netlist, SPEF and SDC by mode, the readout macro's views, the slice port budgets, flat
  timing by path class, IR reports with a drop map, and a manifest. The readout macro's drop-in
  contract and `make macro-accept`, which passes on the stand-in views and fails on copies with one
  figure over budget (R011). Release notes: `doc/release-1.0.rst`.
- CI (`.ci/run`) passed with an empty HOME on clean clones of 01e4746 (16 minutes), 7ab50a9
  (18 minutes) and c1a34aa (15 minutes), which has every change of release 1.0; the commit after it
  changes the README alone.

Open and not checked:

- The top's DRC deck runs on 614 windows of 10 um, about a fifth of the die, as the sign-off command
  samples a die of this size; the rest of the top is checked only by the router's own rule check. The
  slice's deck ran on 49 of its 242 windows.
- Mutant survivors that no port can show, tried again with directed cases. At the top: the AHB slave's
  HREADY condition in the address phase (`data_valid` already needs HREADY, so it differs only when
  HREADY is low in HACC's own OKAY data phase, which AHB-Lite never gives; 200,000 random legal bus
  cycles gave no difference), the reset value of the core's configuration acknowledge (the START it
  lets through is dropped by the core-alive term, and the copy it loads is read only with a START),
  the bridge's reload after START (the copy feeds nothing else, review row S33) and the
  frames-since-reset field twice. At the slice: the frames field twice, the confidence saturation
  constant (a 262-burst static scene shows the record's confidence capped at 15 either way), the
  collision register's reset and a clock gate's test enable held at 1.
- The flat setup slack is +24.7 ps, below R009's +28.3 ps, on a shift port path into a clock gate of
  the shadow. The sign-off figures of both levels kept their margins.
- The readout macro's LATENCY item (two-cycle, in-order return) is checked by hand from the sensor
  team's datasheet or model when the real views arrive.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It runs the reference model's unit tests and the X check, the sign-off command's function groups (lock,
design, testbench, mutants, coverage) at both levels, the slice through placement with its placed-design,
floorplan and scan checks and the equivalence of its placed netlist with the RTL, and the early
constraint checks at both levels. `make` builds every result from the committed files, up to the slice's
views and the placed top; `make signoff` rebuilds both levels to GDS and runs the sign-off command and
the project's own checks, and `make handoff` gathers the hand-off files and reports in `build/handoff`
with a manifest. `make macro-accept MACRO_VIEWS=DIR MACRO_LATENCY=2` checks delivered readout macro views
against the drop-in contract, and `make readme-image` draws the picture above from the routed top.

The project needs the `signoff` command (the sign-off, configured in `signoff/`), OpenROAD-flow-scripts,
OpenROAD, KLayout, Verilator, Python 3 with pytest, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, which also gives their versions and which tool runs each step.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/`, `top/` |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model, generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing and report scripts by level |
| `views/zone_readout/` | the readout macro's LEF, Liberty and Verilog stub, with their generator |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | run table and records |
| `tools/` | everything tied to a particular tool |
