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

Figures come from the runs named in the last column, whose records are in `runs/`. The slice's come from
its whole sign-off at commit cf8d2e7 and the top's from the routed top of commit 6439942 and its whole
sign-off run (R010). Both gave SIGNOFF PASS. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner for
hold, with parasitics extracted from the routed layouts.

| Target (the specification's) | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Merge of one burst, `depth_ready` high | 512 cycles | 512 | 512 | testbench workload |
| Macro data pins to depth record | at most 14 cycles | 12 | 12 | testbench workload |
| Setup slack at 888.9 ps, both modes | at least 0 | +33.8 ps | +34.7 ps | R010 |
| Hold slack, both modes | at least 0 | +9.0 ps | +5.2 ps | R010 |
| Flat timing across both levels | at least 0 | func +28.3 ps setup, +9.3 ps hold; shift +676.2 ps setup, +9.3 ps hold | | R009 |
| Cells (plan: slice 26,000, top 15,000) | at most 1.5 x the locked figure | 18,215 synthesized, 23,626 routed | 21,986 synthesized (11,654 registers), 53,632 placed | R010 |
| Utilization (the slice's target) | slice 52% | 54.2% routed | 67%, slices and macro included | R003, R009 |
| Slice shape | about twice as tall as wide | 105.4 x 216.0 um | | R003 |
| Channels between slices | at most 12 um | | 9.98 um | `scripts/top_check_floorplan.py`, R009 |
| SLVT share | at most 25% | 4.5% | 5.21%, both levels' cells | `scripts/vt_share.py`, R009 |
| Static IR per core rail | slice 0.5%, top 2.0% | 0.41% | 1.60% VDD, 1.18% VSS | R010 |
| Readout macro pins, own power | at most 2% per net | | 1.59% VDD at 40 mW, 0.42% VDDA at 15 mW, 0.24% VSS at 55 mW | `make macro-ir`, R009 |
| Scan chains shifted | every chain | 32 | 39 (the slices' 32 and the top's 7) | `make scan-shift`, R009 |
| Coverage | 90% lines and branches | 100% / 100% | 99.8% / 99.5% | R010 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% / 95% | 93.3% / 85% | R010 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS (cf8d2e7) | SIGNOFF PASS (6439942) | R010 |

## Closed and open

Both levels are signed off by the sign-off command. The slice's whole run at commit cf8d2e7 and the top's
at commit 6439942 gave SIGNOFF PASS (R010), and the project's own checks pass on those layouts. Later
commits add testbench checks (0bd103d), the hand-off target, records and documents. A reading review of
the last RTL fixes came after these runs, and its findings S18 to S24 are open (below). Two limits that
misstate the requirements stay in `signoff/pending`.

Closed:

- The specification, interface, integration notes and the design review table (`doc/`): review findings
  R1 to R11 of the plan, S1 to S6 of its second review, S7 and S8 from the first top placement, S9 to
  S16 from a review of the changed specification and S17 from a review of those fixes, each with the
  testbench run or flow run that covers it.
- The RTL of both levels at full size (BIN_WIDTH = 10), the readout macro's views, the Python reference
  model and the testbench with twelve runs, all passing. The RTL changed after the freeze of dbada2f only
  for the review findings S11 to S13 (commit fedf717).
- The slice from synthesis to GDS and its views, and its whole sign-off (SIGNOFF PASS).
- The top with full scan from synthesis to a routed, merged GDS by `make`, with timing met, the IR limits
  met at the bumps of the committed bump map (R008, R010), and in its whole run lock, rebuilt, size,
  structure, design, crossings, coverage, placement, equiv, rtl, bench, parasitics, electrical, slack,
  corners, constrained, exceptions, clocks, sdc, grid, gatesim, macros, power, mutants, lvs (VDDA a net of
  its own), ir, routing, drc and levels passed, so its whole run gave SIGNOFF PASS.
- The project's own checks, each seen to fail on a bad input: X check after reset, scan shift through
  every chain of both levels, SLVT share, the floorplan rules at both levels, flat timing across both
  levels in both modes and corners, and the readout macro's IR per net at its own power.
- Hand-off views of both levels: `make handoff` gathered each level's GDS, LEF, Liberty by corner, netlist,
  SPEF and SDC, and the readout macro's views, from the signed-off layouts.
- CI (`.ci/run`) passed on clean clones of 6439942 (16 minutes) and 7663efa (20 minutes) with an empty
  HOME.

Open:

- `make signoff` was not run as one command on a clean checkout. Its steps were: the top built by `make`
  in a clean checkout, the slice's build made earlier by `make` from the same sources, and each level's
  whole sign-off and own checks run there (R009, R010).
- The top's DRC checks a fifth of the die (614 windows of 10 um), as the sign-off command does for a die
  of this size; the rest is unchecked.
- The top's rows of `runs/signoff.csv` were written by R010 and have not yet been compared by a later run.
- A reading review of the fixes for S9 to S16, made after the whole sign-off runs, gave rows S17 to S24
  of the design review. S17 was a gap in the specification alone and is closed. S18 to S24 are open with
  proposed fixes. The serious ones are S18 (a table sent again after a core reset can be applied to a
  later burst with the same frame number) and S19 (a stale status acknowledge at the core's release sets
  its alive flag at once). Their fixes change the RTL or the integration rules, and the signed-off
  layouts do not have them.
- The testbench's core_reset run still pulses `rst_n` for 1 ns, below the new 8-period minimum; it passes,
  and the reset_edges run covers the minimum. The checks of the minimum reset width passed on the RTL before
  the fixes too. They fail on a copy of the RTL that takes a START after the core's release.
- Mutant survivors that no port can show. At the top (R010): the frames-since-reset field, twice (written
  to SRAM, never read out), the bridge's reload after START, the reset value of the core's configuration
  acknowledge (masked by the core-alive term on START) and the AHB slave's HREADY hold in its data phase
  (which only HREADY low in HACC's own data phase would show, and AHB-Lite never gives). Checks for the
  last two were added to the ahb and reset_edges runs after R010 (commit 0bd103d); the mutants still
  survive them. The slice's own run (cf8d2e7) left the frames-since-reset field twice, the saturation
  constant of the stored confidence (the record caps it at 15), the reset of the slice's collision
  register (the top ignores slice outputs then) and a clock gate's test enable held at 1 (the gate then
  always passes the clock, which no output shows).
- The locked cells figures are twice the requirements' estimates, and sign-off judges the quiet supply at
  the digital 40 mW (a tool limit, tried again with sign-off 1.6d); both are listed as pending, and the
  readout macro's own IR check stands in for the second.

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
