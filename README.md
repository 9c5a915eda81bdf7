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
slice (105.4 x 216.0 um, SRAMs on its outer edge, pins on the spine side).

## Targets and results

The slice's figures come from its whole sign-off at commit cf8d2e7 (R010); its sources have not changed
since. The top's come from R012, the routed top of commit e4057b0 with the RTL fixes for review rows S18,
S19, S26 and S28 and the route ECO, where R012 measured them, and otherwise from R010 (the layout of
6439942), as the last column says. The release run R013, `make signoff` and `make handoff` from a fresh
clone, renews every figure. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast
corner for hold, with parasitics extracted from the routed layouts.

| Target (the specification's) | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Merge of one burst, `depth_ready` high | 512 cycles | 512 | 512 | testbench workload, R012 |
| Macro data pins to depth record | at most 14 cycles | 12 | 12 | testbench workload, R012 |
| Setup slack at 888.9 ps, both modes | at least 0 | +33.8 ps | +39.0 ps | R010, R012 |
| Hold slack, both modes | at least 0 | +9.0 ps | +12.4 ps | R010, R012 |
| Flat timing across both levels | at least 0 | func +24.7 ps setup, +9.3 ps hold; shift +648.9 ps setup, +9.3 ps hold | | R012 |
| Cells (estimates: slice 26,000, top 15,000) | at most the locked 52,000 and 30,000 | 18,215 synthesized, 23,626 routed | 21,944 synthesized (11,658 registers) | R010, R012 |
| Die area (the lock's outline goals) | slice 23,000 um2, top 300,000 um2 | 22,756 um2 | 296,998 um2 | R010, R012 |
| Utilization (the slice's target) | slice 52% | 54.2% routed | 67%, slices and macro included | R003, R012 |
| Channels between slices | at most 12 um | | 9.98 um | `scripts/top_check_floorplan.py`, R009 |
| SLVT share | at most 25% | 4.5% | 5.21%, both levels' cells | `scripts/vt_share.py`, R009 |
| Static IR per core rail | slice 0.5%, top 2.0% | 0.41% | 1.60% VDD, 1.18% VSS | R010 |
| Readout macro pins, own power | at most 2% per net | | 1.59% VDD at 40 mW, 0.42% VDDA at 15 mW, 0.24% VSS at 55 mW | `make macro-ir`, R009 |
| Scan chains shifted | every chain | 32 | 39 (the slices' 32 and the top's 7) | `make scan-shift`, R009 |
| Coverage | 90% lines and branches | 100% / 100% | 99.8% / 99.5% | R010, R012 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% / 95% | 93.3% / 85% | R010, R012 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS (cf8d2e7) | SIGNOFF PASS (6439942), not yet run on the fixed RTL | R010 |

## Closed and open

The slice is signed off by the sign-off command (R010). The top was signed off at commit 6439942 (R010);
its RTL has changed since for four serious review findings, and its whole run on the new RTL is the
release run R013. Nothing stands in `signoff/pending`.

Closed:

- The specification, interface, integration notes and the design review table (`doc/`): review findings
  R1 to R11 of the plan, S1 to S8, S9 to S17, S18 to S24 and S25 to S33 of three reading reviews of the
  changed parts, each with the testbench run or flow run that covers it. S18, S19, S26 and S28 changed
  the RTL after the freeze (commits 661ed34 and 87f8a06), each with a bench check that failed on the RTL
  before it.
- The RTL of both levels at full size (BIN_WIDTH = 10), the readout macro's views, the Python reference
  model and the testbench with twelve runs of 21 parts, all passing in the simulator and under the
  sign-off command.
- The locked limits with the outline goals and a size ratio of 1.0 pass the lock check; the cells and
  macro power rows left `signoff/pending`. The specification gives the measured sizes against the
  estimates, and the integration notes say how the quiet supply is judged: at 40 mW on every macro net by
  the sign-off command, and at 40, 15 and 55 mW on VDD, VDDA and VSS by the own macro IR check.
- A route ECO stage in the top's flow buffers nets over the slew or capacitance limit after routing and
  repairs hold to the flow's 10 ps margin (R012).
- `make signoff` builds every input that the sign-off and the own checks read (the bump map was
  missing), runs every own check even after one fails, and overlaps independent steps.
- Hand-off: `make handoff` gathers each level's routed database, DEF, GDS, LEF, Liberty by corner,
  netlist, SPEF and SDC, the readout macro's views, the slice's port budgets, the flat timing and IR
  reports, and a manifest. The readout macro's drop-in contract and `make macro-accept` (R011).
- CI (`.ci/run`) passed with an empty HOME on a clean clone of 01e4746 in 16 minutes.

Open:

- The release run R013: `make signoff` as one command from a fresh clone, then `make handoff`.
- The top's DRC checks a fifth of the die (614 windows of 10 um), as the sign-off command does for a die
  of this size; the rest is unchecked.
- Mutant survivors that no port can show, tried again with directed cases: the AHB slave's HREADY
  condition in the address phase (`data_valid` already needs HREADY, so it differs only when HREADY is
  low in HACC's own OKAY data phase, which AHB-Lite never gives; 200,000 random legal bus cycles gave no
  difference), the reset value of the core's configuration acknowledge (the START it lets through is
  dropped by the core-alive term, and the configuration copy it loads is read only with a START), the
  bridge's reload after START (the copy feeds nothing else, review row S33), and the frames-since-reset
  field twice. At the slice: the frames field twice, the confidence saturation constant (a 262-burst
  static scene shows the record's confidence capped at 15 either way), the collision register's reset
  and a clock gate's test enable held at 1.
- The top's flat setup slack fell from +28.3 ps (R009) to +24.7 ps (R012), on a shift port path into the
  shadow's clock gate; the sign-off figures at each level kept their margins.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It runs the reference model's unit tests and the X check, the sign-off command's function groups (lock,
design, testbench, mutants, coverage) at both levels, the slice through placement with its placed-design,
floorplan and scan checks and the equivalence of its placed netlist with the RTL, and the early
constraint checks at both levels. `make` builds every result from the committed files, up to the slice's
views and the placed top; `make signoff` rebuilds both levels to GDS and runs the sign-off command and
the project's own checks, and `make handoff` gathers the hand-off views in `build/handoff`.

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
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records |
| `tools/` | everything tied to a particular tool |
