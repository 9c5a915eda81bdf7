HACC release 1.4
================

Release 1.4 follows release 1.3 (7836ac6) and changes how a pixel's confidence is counted. From
this release on, confidence is the number of consecutive bursts in which the pixel's own fresh
counts showed the echo at the depth that its history predicts. Release 1.3 counted the bursts in
which the merged peak stayed on track, so a stray count kept for good at DECAY k = 0 reached
confidence 15 with peak count 1, and a target that had left kept gaining until its history decayed.
The point-cloud engine reads confidence as the echo seen at the predicted depth, so both cases gave
it targets that were not there.

Both levels are laid out anew from the changed RTL, closed at 833.3 ps and signed at both speed
grades by release 1.3's four configurations and limits.

The release also mends the AHB-Lite port's reset release and times ``scan_en`` in the top's shift
mode (see "Bus reset and scan enable" below).

Release 1.4 is not released yet. The recorded run R038, from a fresh clone of 7d6e5e8, signed both
levels at both grades (SIGNOFF PASS in all four configurations) and renewed the record. The release
run under the release bars, which compares the figures with that record, has not been run.

The rule
--------

Let t be the stored last peak bin plus the block's shift s. A burst sees its echo on the track when
t lies in 0..31 and the fresh counts f[t-1] + f[t] + f[t+1] (bins outside 0..31 count 0) reach
max(CONF_MIN, 1). On the merge path the confidence becomes min(confidence + 1, 255) when the echo is
seen and the new peak lies within one bin of t, and 0 otherwise. The reset path, the record's 4-bit
field, the peak and its tie rule, the latency of 12 cycles and the merge of 512 cycles stay as they
were. The specification's section "Peak, confidence and metadata" gives the rule with worked
examples.

CONF_MIN is a new register field at offset 0x018 (bits [9:0]), snapshotted at START with DECAY,
OCC_MASS and WINDOW and carried to the slices the same way. Its reset value is 7. The workload gives
every non-empty pixel 0 to 2 background counts a bin a burst, so three bins of background sum to at
most 6, and 7 is the smallest threshold that background alone never reaches. CONF_MIN = 0 acts as
1, so that an empty pixel, whose peak sits at bin 0, can never gain (review row S34). ID reads
0x48414303.

A window sum of at least 1 means a new peak count of at least 1 on the merge path, so the rule
replaces release 1.3's zero test (``peak_present``).

The RTL change
--------------

The slice forms the window at e7 from the fresh counts and the predicted bin registered at e6
(``h2_fresh`` and ``h2_target``, module ``hacc_slice_window``), compares it with CONF_MIN into the
select stage at e8, and carries one bit on to the confidence at e10. The final peak comparison is
not lengthened, which is the path that release 1.2's zero test missed at 833.3 ps (R025: -22.9 ps).
CONF_MIN travels beside WINDOW through the register file, the bridge's configuration word (now 44
bits), the control stage, the sequencer's burst copy, T1, T2 and the slice's stages S0 to the merge
stage, and enters each slice on ten new pins, ``in_conf_min``, among the beat settings on its
spine-facing edge with their budgets (570 ps at 1.125 GHz, 542 ps at 1.2 GHz).

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.3
     - Release 1.4
   * - slice, synthesized (estimate of synthesis)
     - 18,326 cells, 4,521 registers, 11,049.0 µm²
     - 18,682 cells, 4,581 registers, 11,101.1 µm²
   * - slice die
     - 105.408 x 216.0 µm, 22,768 µm²
     - 105.678 x 216.0 µm, 22,826 µm²
   * - top own logic, synthesized
     - 22,045 cells, 11,658 registers
     - 22,210 cells, 11,738 registers

The slice's synthesized area grew by 52.1 µm², inside the about 208 µm² that its floorplan keeps
before its outline steps past the locked 23,000 µm², so the floorplan keeps its 98 row steps.

Verification
------------

The reference model and the testbench's scoreboard follow the rule. A new directed run,
``confidence_window``, works the specification's cases on scenes with the workload's background: a
stray count at k = 0, targets that leave at k = 0 and k = 3, a missed burst in a track, a target of
one photon a burst, clean and under full background, the drift from bin 14 to 15 with its 4-4 tie,
predictions at bins 0 and 31 under shifts of +31 and -31 and outside 0..31, CONF_MIN at 0, 1, 7,
510 and 1,023, and a CONF_MIN write in mid-burst that takes effect at the next START. Each case's
confidence sequence is also checked as written out by hand. The bench now checks at every edge
that ``shift_ready`` falls at the edge that takes a table's last beat and not earlier or later,
which closes release 1.3's one listed bench gap. It fails on a fall one edge late, on a missing
frame test and on a wrong per-row completion term.

Where the new rule changes an expected record of an existing run, only that expectation changed:

* ``workload``: 929 of 20,480 records change, in the confidence field alone (184, 249, 177 and 319
  in bursts 1 to 4). Its bursts now run at CONF_MIN 7, 7, 12, 0 and 7.
* ``decay+confidence``: the confidence part runs at CONF_MIN 1, because its one-count tracks cannot
  reach 7. Pixels whose photons stop (FALL) and the stray pixels now read confidence 0 in steps 1 to
  20, and the rising pixels 0 in steps 11 to 23, where they have no photons.
* ``ahb`` and ``ahb_reset``: ID 0x48414303, CONF_MIN's reset value, width and read-back, and the
  ERROR probes at 0x01C in place of 0x018.

Twelve entries is the most that the sign-off command runs, so ``clear_window`` and ``echo`` now
share one (``clear_window+echo``) and ``confidence_window`` has its own.

The design review of the change (rows F1 to F7) found one gap in what the top bench can see. A
CONF_MIN register one stage ahead of its beat inside the slice passed every top run, because every
setting is constant within a burst. A slice bench (``make slice-bench``, run by ``make test``) now
drives one slice with every setting drawn per beat and checks records, written words and collision
pulses against the bench's reference. It fails on that fault (6,613 errors), on a window one bin
off, and on CLEAR, DECAY, the dither, WINDOW or OCC_MASS a stage ahead.

The proofs in ``formal/release14`` show release 1.4 equal to release 1.3 wherever the logic is
unchanged: the slice at every output and SRAM pin but the confidence bits, the confidence bits too
where both tests pass, the route of CONF_MIN through the capture stage, T2, the sequencer and the
control stage, the register file away from offset 0x018, and the bridge. Each fails on a planted
fault. Release 1.3's own proofs (``formal/release13``) compare with release 1.2, so they were run
on release 1.3's tree at 7836ac6, where all seven passed.

Bus reset and scan enable
-------------------------

In release 1.3 the register file saw ``hresetn`` only through its two-flop synchronizer, so for two
``hclk`` edges after the pin rose the slave answered transfers with ``hreadyout`` 1 and OKAY and
dropped them: an ID read returned 0, a write was lost and a START never ran. The slave now samples
the pin with each address phase; a transfer taken while the synchronized reset still lasts waits
with ``hreadyout`` low and is then served with its effect, an erroring one with its ERROR and
BUSERR. ``hreadyout`` stays high while the pin is low. The ``ahb_reset`` run checks an ID read, a
configuration write and a CTRL write with START in the first and second cycle after the rise, cycle
by cycle; it failed on the slave before the mend.

The top's shift-mode SDCs held ``scan_en`` at 1, so nothing timed the scan enable tree from the port
to the top's scan flops, its clock gates' test enables and the slices' ``scan_en`` pins. They now
time it as an input of both clocks, with the shift budget, and hold only ``test_mode``. The top's
flow gives the port a buffer and repairs its hold (R037), and the slice's SDCs give ``scan_en`` a
port group of its own, so that the budget check fails where no flat path reaches it.

Layouts
-------

The floorplan, grid, clock tree and spares are release 1.3's. The first slice layout was kept. At
the top the route ECO aims at 27 ps of hold in place of 22 ps and skips endpoints with less than
50 ps of setup in place of 60 ps (R034). At release 1.3's settings the FIFO's scan hops read 15.2
ps in sign-off where the router had read 21.6 ps, and at 27 ps with the 60 ps guard
``depth_ready``'s path to one count register read 15.7 ps while it kept 63.7 ps of setup. The ECO
put about 5,400 delay cells into the top (R034), where release 1.3's settings put about 2,400 into the
same layout; with the scan enables' hold repaired too it puts about 7,300 (R037).

Sign-off
--------

The recorded run R038 (``runs/r038-recorded-run.rst``) made ``make signoff RECORD=1 THREADS=8``
from a fresh clone of 7d6e5e8 with ``build/`` linked to an empty folder. It signed all four
configurations without the release bars and wrote ``runs/signoff.csv``. Release 1.3's figures
(R033) stand in brackets.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (functional, SS)
     - Hold (FF)
   * - ``hacc_slice``
     - SIGNOFF PASS, 28 checks
     - +95.4 ps at 888.9 ps (+98.0)
     - +14.2 ps (+13.5)
   * - ``hacc_slice_1200``
     - SIGNOFF PASS, 28 checks
     - +39.8 ps at 833.3 ps (+42.4)
     - +14.2 ps (+13.5)
   * - ``hacc_top``
     - SIGNOFF PASS, 30 checks
     - +77.7 ps at 888.9 ps (+89.7)
     - +22.1 ps (+19.7)
   * - ``hacc_top_1200``
     - SIGNOFF PASS, 30 checks
     - +22.1 ps at 833.3 ps (+34.1)
     - +22.1 ps (+19.7)

Flat timing reads +7.1 and +14.4 ps at 1.2 GHz and +62.7 and +14.4 ps at 1.125 GHz (setup and hold;
R033: +31.6 and +14.0 ps at 1.2 GHz). The top's worst setup path at both grades is the port path
``shift_data[14]`` to ``shift_ready``. The new term keeps +52.0 ps through the window sum and +313.1
ps through the comparison at 833.3 ps (R034). Power is 53.8 mW a slice and 498.9 mW at the top at
1.2 GHz, and 50.3 and 466.9 mW at 1.125 GHz (R033: 53.5, 498.2, 50.1 and 466.2 mW). Every own check
passed.

Open items
----------

* The release run under the release bars has not been run, so release 1.4 has no release commit.
  ``make handoff HANDOFF_RUN=R038`` passed in R038's clone, and its slice budget table keeps 7.2 ps
  on the slice's side (hold of ``scan_in``) and 21.5 ps on the top's (hold of ``in_fresh``).
* The 1.2 GHz grade depends on the readout macro's contract at 833.3 ps, and the top's hold on the
  macro's minimum clock-to-output of 580.0, 407.7 and 301.0 ps at SS, TT and FF, until the sensor
  team confirms them.
* The top keeps +22.1 ps of setup at 833.3 ps, on a port path with four delay cells of the hold
  repairs.
* The SRAM and macro figures are estimates, as in release 1.3.
* CONF_MIN is snapshotted twice on its way, in the control stage and in the sequencer's burst copy,
  so a fault in one of them alone is masked and no run sees it. No run drives a confidence to 255.
* Release 1.3's slice and shadow proofs match registers by name without their clocks.
  ``formal/release14`` models the clocks.
* The slice's mutant score is 86.7% (R033: 90.0%), with survivors that reach no port.
* The sign-off command checks DRC on samples of the layout at both levels.
