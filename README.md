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

Figures come from commit 54e5daa (the routed top) and c6f65f6 (the slice's whole sign-off), and from the
runs named in the last column, whose records are in `runs/`. Timing is at the slow corner (SS, 0.63 V,
100 C) for setup and the fast corner for hold, with parasitics extracted from the routed layouts.

| Target (the specification's) | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Merge of one burst, `depth_ready` high | 512 cycles | 512 | 512 | testbench workload |
| Macro data pins to depth record | at most 14 cycles | 12 | 12 | testbench workload |
| Setup slack at 888.9 ps, both modes | at least 0 | +33.8 ps | +53.3 ps | R005, R006 |
| Hold slack, both modes | at least 0 | +9.0 ps | +8.0 ps | R005, R006 |
| Flat timing across both levels | at least 0 | func +28.3 ps setup, +9.3 ps hold; shift hold -41.4 ps, since fixed, not rerun | | R006 |
| Cells (plan: slice 26,000, top 15,000) | at most 1.5 x the locked figure | 18,215 synthesized, 23,626 routed | 21,951 synthesized, 43,402 routed | R001, R003, R006 |
| Utilization (the slice's target) | slice 52% | 52.6% placed, 54.2% routed | 66% placed, slices and macro included | R002, R003, R006 |
| Placed WNS at SS (ideal clock, estimated wires) | within about 44 ps of met | +35.7 ps | +100.4 ps (-80.9 ps on a trial global route) | R002, R006 |
| Slice shape | about twice as tall as wide | 105.4 x 216.0 um | | R003 |
| Channels between slices | at most 12 um | | 9.98 um | `make top-check` |
| SLVT share | at most 25% | 4.5% | 6.9% placed (own cells) | `scripts/vt_share.py` |
| Static IR per core rail | slice 0.5%, top 2.0% | 0.41% | 1.62% VDD, 1.76% VSS (early, placed) | R005, R004 |
| Readout macro pins, own power | at most 2% per net | | 0.68% VDD at 40 mW, 0.29% VDDA at 15 mW | R006 |
| Coverage | 90% lines and branches | 100% / 100% | | R005 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7% / 95% | 93.3% / 90% | R005, testbench record |
| Whole sign-off | SIGNOFF PASS | every check passed but `record`, which has been recorded since | open, see below | R005, R007 |

## Closed and open

Neither level is signed off yet: no run has given SIGNOFF PASS. Every miss stands in `signoff/pending` with its
figure.

Closed:

- The specification, interface, integration notes and the design review table (`doc/`), with the review
  findings R1 to R11 of the plan and S1 to S8 found later, each with the testbench run or flow run that covers it.
- The RTL of both levels at full size (BIN_WIDTH = 10), the readout macro's views, the Python reference model and
  the testbench with ten runs, all passing; coverage 100% of lines and branches, mutants above both bars.
- The slice from synthesis to GDS and its views for the top. Its whole sign-off passed every check but the run
  record, which has been written since (R005).
- The top from synthesis to a routed, merged GDS with timing met (R006). In its whole sign-off run, lock,
  design, bench, coverage, mutants, gatesim, size, equiv, rtl, placement, grid, macros, power, routing, lvs (with
  VDDA a net of its own), slack, clocks, electrical, corners, parasitics, sdc, constrained and exceptions passed.
- The project's own checks: X check after reset, scan shift through every slice chain, SLVT share, the
  floorplan rules at both levels, flat timing, and the readout macro's IR per net, each seen to fail on a bad
  input.
- RTL freeze at commit dbada2f, the last RTL change (the mid-spine restructure). From there an RTL change needs a
  reason from a report, a review or a failing test, and coverage runs in CI.

Open:

- The top's static IR at the readout macro: 2.55% on VDD and 2.30% on VSS against the top's 2.0% in the whole run
  on the pre-scan layout, where the early estimate had read 1.6 to 1.8%.
- The top's structure check (constant AHB read bits and unused AHB inputs to list with reasons), its functional
  crossing entry for the scan inputs (added, not yet run), its run record, and its levels check, which waits for
  a repeated whole slice run.
- The top's DRC result of the whole run was not read before this landing. Its routing check passed; the
  separate routing run of R006 had been stopped while the checker was still re-checking, in smaller tiles,
  the tiles where it had found markers.
- The top gained full scan at commit eb0e78e. The sign-off figures above come from the layout of 54e5daa, before
  scan; the scanned layout was only routed in a separate build (setup +31.9 ps, hold +9.2 ps in the flow's own
  report) and has had no sign-off run.
- Flat timing has not been run again on the final top, and the top's own chains have not been shifted again since
  the chain tracer learned clock inverters.
- Four mutant survivors that no port can show: the frames-since-reset field (written to SRAM, never read out),
  the saturation constant of the stored confidence (the record caps it at 15), the reset of the slice's
  collision register (the top ignores slice outputs then) and the bridge's reload after START.
- The locked cells figures are twice the requirements' estimates, and sign-off judges the quiet supply at the
  digital 40 mW; both are listed as pending.
- S7 and S8 change the architecture and have had no independent review yet.

## Using the repository

The test command, which continuous integration runs, is

    make ci

It runs the reference model's unit tests and the X check, the sign-off command's function groups (lock,
design, testbench, mutants) at both levels, the slice through placement with its placed-design,
floorplan and scan checks and the equivalence of its placed netlist with the RTL, and the early
constraint checks at both levels. `make` builds every result from the committed files, up to the slice's
views and the placed top; `make signoff` rebuilds both levels to GDS and runs the sign-off command and
the project's own checks.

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
