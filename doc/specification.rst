HACC specification
==================

HACC is the photon histogram accumulator for one 64 x 64-pixel zone of the lidar sensor. After every
laser burst the zone's readout macro hands over a fresh window of 32 bins (125 ps each, 8-bit counts)
for each of the 4,096 pixels. HACC merges every fresh window into a per-pixel history held in SRAM,
moving the history by its block's depth shift, letting it decay and resetting it when a new object
occludes the old echo. For each pixel it then emits a 32-bit depth record. Readout is dead time for
the sensor, so the whole zone merges in 512 cycles of the core clock. A part runs at 1.125 GHz or,
in the faster speed grade, at 1.2 GHz. Both grades come from the same layout and behave alike
cycle by cycle, and a part's grade is chosen at test (see `Speed grades`_).

The method follows the sliding-histogram approach of "Laser Power Efficiency of Partial Histogram
Direct Time-of-Flight Lidar Sensors" (section II.B, with the motion artefacts of section V.C). The
macro-bin and half-offset sums used for the occlusion test come from "Untersuchungen zur
Datenreduktion durch Sub-Histogrammbildung bei der LiDAR-Signalverarbeitung" (section 2).

The ports and registers, and what is seen at them, are given in the interface document
(``doc/interface.rst``). The readout macro's contract and what neighbouring blocks must do are in the
integration notes (``doc/integration.rst``).

Levels and names
----------------

The design has two levels. The top holds the readout macro, the spine and the south strip. The slice
is a hardened partition of which eight copies are placed, as one master.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Estimate
     - Measured
     - Spare cells
     - Contains
   * - top
     - ``hacc_top``
     - 1
     - 15,000
     - 21,952 own cells, 11,658 flops (synthesis, R017), 51,228 placed
     - 800 in 80 groups
     - ``g_slice[0..7].u_slice``, ``u_readout`` and the top's own groups (see `Groups`_)
   * - partition
     - ``hacc_slice``
     - 8
     - 26,000 in the plan, now 18,244
     - 18,244 synthesized (4,521 flops), 24,670 routed (R017)
     - 320 in 32 groups
     - 6 x ``fakeram_256x128`` behind ``hacc_sram``
   * - black box
     - ``zone_readout``
     - 1
     - none
     - none
     - none
     - the sensor's readout macro, instance ``u_readout``

The measured counts come from the synthesis that feeds each level's layout, the top's with the
slices and the macro as black boxes, and the slice's routed count from its final layout (run table in
``runs/index.rst``). Spare cells (`Spare cells`_) are added in layout and counted apart from the
design's cells. The limits allow twice each estimate, and the synthesized count is held to that.

The slice comes out below the plan's 26,000 at the widest legal bin width (B = 10), so the plan's slice
figure is replaced by the measured one. Nothing was added to reach the estimate or removed to stay
under it. At B = 8 the first synthesis gave 16,643 cells. Of the routed slice's 24,670 cells, 4,599
are hold buffers (R017).

The top is larger than its estimate because most of its cells are registers that the data path
needs. Its 11,658 flops are the depth FIFO (5,185), T1 under the macro (2,155), the mid-spine stage
T2 (2,143), the active shift table with its copy of the shadow (777), the mid-spine control stage
(441), the shadow at the shift port (403), the record spine (268), the bridge (151), the sequencer
(84), the AHB registers (45) and the reset synchronizers (6). The rest are their clock gates, the
FIFO's read multiplexers and the table's row selection.

SRAMs, clock gates and reset synchronizers appear only inside the wrappers ``hacc_sram``,
``hacc_icg`` and ``hacc_sync``. The slice's bin width is the parameter ``BIN_WIDTH`` (B below),
10 by default and legal from 8 to 10. The top never overrides it. We keep B = 10, the plan's width and
the one nearest the planned slice size.

Data flow
---------

A burst covers the zone in 512 beats. The top's readout sequencer requests pixel groups g = 0 to
511 from the macro, one a cycle, and the macro returns each group two cycles after it captured the
request. A beat is 2,048 bits wide and carries eight lanes of 256 bits. Lane s is
``readout_data[256*s +: 256]`` and holds one pixel: row g[8:3], column 8s + g[2:0]. Inside a lane,
the fresh count of bin i (0 to 31) is bits ``[8*i +: 8]``.

Slice s owns lane s, so it holds the eight-column stripe s of the zone, 512 pixels. The zone is also
cut into an 8 x 8 grid of blocks of 8 x 8 pixels, and every block has one depth shift. The block of
lane s in beat g has block row g[8:6] and block column s, so its index is 8 g[8:6] + s. Inside the
slice, group g's history lives in bank g[0] at row (SRAM address) g[8:1].

As an example, take beat g = 77 (binary 0_0100_1101):

.. list-table::
   :header-rows: 1

   * - Item
     - Bits of g
     - Value
   * - pixel row
     - g[8:3]
     - 9
   * - pixel columns of lanes 0 to 7
     - 8s + g[2:0]
     - 5, 13, 21, 29, 37, 45, 53, 61
   * - block row
     - g[8:6]
     - 1
   * - blocks of lanes 0 to 7
     - 8 g[8:6] + s
     - 8 to 15 (all from shift table beat 1)
   * - bank in every slice
     - g[0]
     - 1
   * - SRAM row
     - g[8:1]
     - 38

The records of beat 77 leave HACC in the depth FIFO word that follows the burst's first word
(``depth_first``) by 77 words, with lane s in ``depth_data[32*s +: 32]``.

Pipeline
--------

Every beat takes the same path, so every lane's record leaves at the same edge. Edges are counted
from the macro's launch of the beat.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Register or action
   * - e-3
     - top, landing strip
     - sequencer launches ``burst_req`` and ``pixel_addr`` = g
   * - e-2
     - macro
     - captures the request
   * - e0
     - macro
     - launches group g with ``readout_valid`` (580 ps clock-to-output)
   * - e1
     - top, landing strip
     - T1 captures the beat and tags it with g, each lane's shift and the burst configuration
   * - e2
     - top, mid-spine
     - T2
   * - e3
     - slice, at its pins
     - S0, which also drives the SRAM address and chip enable for the read
   * - e4
     - slice
     - SRAM read (bank g[0], row g[8:1]) and fresh sums
   * - e5
     - slice
     - H1 (bank select) and fresh echo position
   * - e6
     - slice
     - H2, the shifted history
   * - e7
     - slice
     - decayed and merged bins, stored sums, the fresh window sum at the predicted bin
   * - e8
     - slice
     - occlusion and reset-path decision, new bins selected, the window sum compared with CONF_MIN
   * - e9
     - slice
     - first half of the peak finder, the winner of each group of four bins registered
   * - e10
     - slice
     - peak, confidence and metadata done, write word W and record registers loaded
   * - e11
     - slice and spine
     - SRAM write of W and the top's record spine register
   * - e12
     - top, south strip
     - depth FIFO head, ``depth_data`` launched

The latency from the macro's data pins to the depth record at the top's south ports is 12 cycles,
against the limit of 14, so two cycles are in reserve. Inside the slice a beat captured at its pins
at edge t gives its record from edge t + 7 (e3 to e10), and every slice has exactly this latency.
Stages may move inside the slice as long as this latency and the write-back distance below hold.
Decay commutes with the shift (the zero fill decays to zero), which helps when balancing stages.

Both speed grades use these stages, and the 1.2 GHz grade adds none. One more stage would lengthen
the depth FIFO's credit loop past its 20 entries, so that a burst would take about 562 cycles, and
a stage between the SRAM read and the write-back would also make the write-back distance even,
which the bank schedule forbids.

T1 has nine clock gates, one for each 256-bit lane and one for the tag. They open on the
registered count of outstanding requests (when it is not zero), not on ``readout_valid``. The macro
launches ``readout_valid`` 580 ps after its clock, while a gate sits ahead of its 256 registers, so
its clock arrives about 100 ps before the macro's and it needs its enable 55.6 ps before that. In
release 1.2's top layout this missed 833.3 ps by 5.7 ps (R025). T1 therefore also loads in cycles
without an accepted beat, including up to two extra clocks at each pause in the requests, and
``t1_valid`` marks the cycles that hold a beat. T2 loads T1 only when ``t1_valid`` is set, so every
register from T2 on, and every port, sees exactly what it saw in release 1.2. In scan capture T1
takes the macro's outputs whenever the request count is not zero.

Bank schedule
-------------

A pixel's history is read at e4 and written back at e11, D = 7 cycles later, in the same bank. We
write back that late so that W carries the peak and confidence found at e10. A single-port bank can
do one access an edge, so a read of one beat must never meet a write of an earlier beat in the same
bank.

The sequencer requests groups in pairs (even then odd) on consecutive cycles and pauses only for an
even number of cycles, also between the last request of one burst and the first of the next. Every
group therefore reaches each stage on a cycle whose parity, up to a fixed offset, is that of g, so
the bank in use at an edge follows the cycle's parity. A write D = 7 cycles after its read falls on the other parity and
so on the other bank. This is why D must be odd. With an even D, back-to-back beats would meet on
every cycle.

An odd gap shorter than D breaks the parity. Take groups 0 to 5 read at cycles 0 to 5, then a gap of
three empty cycles, and groups 6 onwards read from cycle 9:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Read (group, bank)
     - Write (group, bank)
     - Outcome
   * - 7
     - none
     - 0, bank 0
     -
   * - 8
     - none
     - 1, bank 1
     -
   * - 9
     - 6, bank 0
     - 2, bank 0
     - meet
   * - 10
     - 7, bank 1
     - 3, bank 1
     - meet
   * - 11
     - 8, bank 0
     - 4, bank 0
     - meet
   * - 12
     - 9, bank 1
     - 5, bank 1
     - meet
   * - 13
     - 10, bank 0
     - none
     -

With a gap of two cycles instead, group 6 is read at cycle 8 in bank 0 while group 1 is written in
bank 1, and nothing meets. In general a gap of n empty cycles makes group x's write meet the read of
group x + D - n, which is in the same bank exactly when n is odd.

When a read and a write meet anyway (only possible if the macro breaks its contract), the write wins
and the read is dropped. That pixel takes the reset path, and the slice pulses ``collision`` for one
cycle, which sets STATUS.CADENCE.

Slice function
--------------

Each slice merges one pixel a cycle. Per beat it receives the pixel's fresh counts f[0..31] (8 bits
each), the block's shift s (signed, 6 bits, -32 to 31) and the burst configuration that travels with
the beat: clear, decay k (3 bits), dither (7 bits), occlusion mass (10 bits), window (16 bits) and
CONF_MIN (10 bits). It reads the stored bins h[0..31] and the metadata, and writes back the word W.

Stored word
~~~~~~~~~~~

A stored word has 384 bits. SRAM k (0 to 2) of a bank holds bits ``[128*k +: 128]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[10*i +: 10]``, i = 0..31
     - bin i, in the low B bits (the upper 10 - B bits are written 0)
   * - [335:320]
     - window base (16)
   * - [341:336]
     - last peak bin index (6, value 0 to 31)
   * - [351:342]
     - last peak count (10, the peak bin's value)
   * - [359:352]
     - confidence (8)
   * - [367:360]
     - frames since reset (8)
   * - [383:368]
     - reserved, written 0

Shift
~~~~~

The stored bins move by the block's shift: ``hs[i] = h[i - s]`` where 0 <= i - s <= 31, and 0
elsewhere. Bin i moves to bin i + s, so a positive shift moves the echo to later bins (further away).
With s = -32 every bin is cleared.

Echo position and occlusion
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For both the fresh bins f and the shifted history hs we form fifteen sums. The macro-bin sums are
M[j] = x[4j] + ... + x[4j+3] for j = 0..7, and the half-offset sums are O[j] = x[4j+2] + ... + x[4j+5]
for j = 0..6. M[j] has position index 2j and O[j] has 2j + 1, so the positions run 0 to 14 in steps
of half a macro-bin. The echo position is the index of the largest of the fifteen sums (lowest index
on ties), and that sum is the largest sum.

The half-offset sums catch an echo that straddles two macro-bins. With fresh counts f[22..25] = 8,
12, 11, 7 and zero elsewhere, M[5] = 20 and M[6] = 18, but O[5] = 38, so the fresh echo position is
11 and the fresh largest sum is 38.

The echo has moved when the fresh and stored positions differ by 2 or more and the stored largest
sum is not zero. It is an occlusion when it has moved and the fresh largest sum is at least the
occlusion mass. Suppose the shifted history has its largest sum 400 in M[3] (position 6). Against
the fresh window above, the positions differ by 5, so the echo has moved. With OCC_MASS at its reset
value of 64, the fresh sum of 38 is too small and the pixel merges. A fresh sum of 64 or more would
reset the history.

Reset path
~~~~~~~~~~

A pixel takes the reset path when any of these holds:

* the burst was started with CTRL.CLEAR set,
* its SRAM read was dropped by a bank collision (its stored bins and metadata are then ignored),
* an occlusion was found,
* the stored window base differs from the burst's WINDOW, which happens in the first burst after
  WINDOW is changed.

On the reset path the new bins are the fresh counts, ``n[i] = min(f[i], 2^B - 1)``, and the metadata
restarts as listed below. The record's reset flag is set.

Decay and merge
~~~~~~~~~~~~~~~

Otherwise the history decays and the fresh counts are added:

* ``d[i] = hs[i]`` when k = 0 (no decay),
* ``d[i] = hs[i] - ((hs[i] + r) >> k)`` for k = 1 to 7, with ``r = dither & (2^k - 1)``,
* ``n[i] = min(d[i] + f[i], 2^B - 1)``.

The dither is the low 7 bits of the core's burst counter (8 bits, wrapping), which counts bursts
started since the core reset and is taken into the START snapshot. The first burst after a reset
therefore has dither 0. Over 2^k consecutive bursts r takes every value from 0 to 2^k - 1 once, and
the decrements then add up to exactly hs[i] (for a history that stays at one value). The average
decrement is therefore exactly hs[i] / 2^k, with neither the truncation that leaves a small history
stuck nor the rounding up that erases a weak echo every burst. A bin fed f counts a burst settles
near f x 2^k, and an unfed bin still reaches 0, since r = 2^k - 1 comes round every 2^k bursts.

As an example, bin 20 receives one count a burst at k = 3, starting with a CLEAR burst at burst
counter 0:

.. list-table::
   :header-rows: 1

   * - Burst counter
     - 0
     - 1
     - 2
     - 3
     - 4
     - 7
     - 8
     - 9
     - 16
     - 24
     - 25 and later
   * - r
     - (reset path)
     - 1
     - 2
     - 3
     - 4
     - 7
     - 0
     - 1
     - 0
     - 0
     - any
   * - bin 20 after the burst
     - 1
     - 2
     - 3
     - 4
     - 4
     - 4
     - 5
     - 6
     - 7
     - 8
     - 8

From 8 on, ``(8 + r) >> 3`` is 1 for every r, so each burst removes one count and adds one. At k = 7
the same bin settles at 128.

Saturation holds a bin at 2^B - 1 (1,023 for B = 10). For example d = 1,020 and f = 9 give 1,023, and
the record's saturated flag is set.

Peak, confidence and metadata
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The peak is the index of the largest new bin n[i], lowest index on ties, and the peak count is
n[peak]. The metadata written with W are:

.. list-table::
   :header-rows: 1

   * - Field
     - Merge
     - Reset path
   * - window base
     - stored base (equal to WINDOW)
     - the burst's WINDOW
   * - last peak bin, count
     - this burst's peak and peak count
     - this burst's peak and peak count
   * - confidence
     - min(confidence + 1, 255) if this burst sees its echo on the track and the new peak lies
       within one bin of the predicted bin t, else 0 (below)
     - 0
   * - frames since reset
     - min(frames + 1, 255)
     - 1
   * - reserved
     - 0
     - 0

Confidence counts the consecutive bursts in which the pixel's echo was seen at the depth that the
history predicts. The predicted bin is t = stored last peak bin + s. A burst sees its echo on the
track when t lies in 0..31 and this burst's fresh counts in the window around t reach the burst's
CONF_MIN:

    w = f[t-1] + f[t] + f[t+1] >= max(CONF_MIN, 1)

Fresh bins outside 0..31 count 0, so w = f[0] + f[1] at t = 0 and f[30] + f[31] at t = 31. On the
merge path the confidence then becomes min(confidence + 1, 255) if the new peak also lies within one
bin of t, and 0 otherwise. The reset path sets it to 0, as before. w is at most 765, so a CONF_MIN
from 766 to 1,023 keeps every confidence at 0.

CONF_MIN is snapshotted at START with DECAY, OCC_MASS and WINDOW. Its reset value, 7, comes from the
background that it must reject. The workload gives every non-empty pixel 0 to 2 background counts a
bin a burst, so background alone gives a window sum of at most 6, and 7 is the smallest threshold
that background alone never reaches. A target at the predicted bin then needs its own photons in
the window to make up the difference: with no background one photon is not enough and seven are,
and under full background a single photon is enough. A host that knows its background is lower can
write a smaller value. CONF_MIN = 0 acts as 1. A window with no fresh count would otherwise pass,
and an empty pixel (every new bin 0, so its peak is bin 0) would look on track at t = 0 or 1 and
reach record confidence 15 after 15 bursts, as in releases 1.0 and 1.1 (review row S34).

A window sum of at least 1 means that some new bin is at least 1 on the merge path, so the peak count
is at least 1. The rule therefore needs no separate test of the peak count, and it replaces
release 1.3's zero test (``peak_present``).

Some examples, all under WINDOW = 320 and CONF_MIN = 7 unless stated:

* A static echo at bin 12 (f[11..13] = 10, 20, 10) under a zero shift gains one confidence a burst.
  Under a shift of +2 the predicted bin is 14, the window is f[13..15], and a peak at 13, 14 or 15
  counts as the same target.
* An empty pixel gives the record 0x0140_0002 in its CLEAR burst and 0x0140_0000 in every burst
  after it, whatever its shift and CONF_MIN.
* A single stray count at bin 9 in the CLEAR burst, at k = 0 and a zero shift, gives 0x0149_0042 in
  that burst. The history keeps the count for good, so the peak stays at bin 9 with count 1, but no
  later burst has a count in f[8..10], and the record stays 0x0149_0040 (confidence 0). Release 1.3
  reached 0x0149_007C (confidence 15) from the 15th burst after it.
* A target at bin 12 that leaves (its photons stop, background stays) loses its confidence in the
  first burst without it, at k = 0 as at k = 3: the window holds background only, at most 6. The
  history still peaks near 12 until it has decayed, and the peak count shows how much is left.
* A weak target of one photon a burst at the predicted bin, without background, is seen only for
  CONF_MIN = 1. With CONF_MIN = 7 its confidence stays 0.
* A weak target at k = 3 and CONF_MIN = 1, settled at 8 in bin 14, moves to bin 15. When the
  dither r of the first burst at bin 15 is 0 or 1, the merged peak stays at 14 for four bursts
  (7-1, 6-2, 5-3 and the 4-4 tie, which goes to the lower index). Other dither phases keep it there
  for four to six bursts. The photon at 15 lies in the window around t = 14 in each of them, so the
  track is kept whatever the phase.
* A missed burst in the middle of a track (no photon in the window) sets the confidence to 0, and the
  count starts again from 1 in the next burst that sees the echo.
* A last peak at bin 0 under s = +31 predicts t = 31, so the window is f[30] + f[31]. A last peak at
  bin 31 under s = -31 predicts t = 0 and the window f[0] + f[1]. A last peak at bin 1 under s = -31
  predicts t = -30, outside 0..31, so the confidence becomes 0.

The window is formed from the fresh counts and t, both registered at e6 (``h2_fresh``,
``h2_target``). The stage to e7 selects f[t-1], f[t] and f[t+1] and adds them, and the stage to e8
compares the sum with CONF_MIN beside the occlusion decision, so one bit goes on through e9 to the
confidence at e10. The final peak comparison at e10 is not lengthened by it. Release 1.2 tested
the peak count behind that comparison, which missed 833.3 ps by 22.9 ps in the slice alone (R025).

Record
~~~~~~

The record is formed from W and sent in lane s of the depth word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:16]
     - depth bin: window base of W + peak index, modulo 2^16
   * - [15:6]
     - peak count, zero-extended to 10 bits
   * - [5:2]
     - confidence, min(confidence of W, 15)
   * - [1]
     - reset flag: the pixel took the reset path
   * - [0]
     - saturated: some bin of W equals 2^B - 1

For example, window base 1,000, peak 20 with count 517, confidence 3, merged and not saturated, gives
the record 0x03FC_814C (depth bin 1,020). One depth bin is 125 ps of round trip, about 18.7 mm.

Slice ports
~~~~~~~~~~~

Every slice port is on the east edge of the master. The inputs are the beat and its tag, registered
in T2, and the outputs come straight from the slice's record registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, from a register in the spine (the slice registers it once more)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the slice's four scan chains (outputs tied 0 until stitched)
   * - ``in_valid``
     - in
     - 1
     - a beat for this slice
   * - ``in_group``
     - in
     - 9
     - its group g. A group is not sent again within 7 edges of its previous beat (the top sends 0 to
       511 in order).
   * - ``in_shift``
     - in
     - 6
     - the block's signed shift
   * - ``in_fresh``
     - in
     - 256
     - 32 fresh counts
   * - ``in_clear``, ``in_decay``, ``in_dither``, ``in_occ_mass``, ``in_window``, ``in_conf_min``
     - in
     - 1, 3, 7, 10, 16, 10
     - the burst configuration, sampled with each beat
   * - ``rec_valid``
     - out
     - 1
     - a record is valid
   * - ``rec_first``
     - out
     - 1
     - the record is of group 0
   * - ``rec_data``
     - out
     - 32
     - the record
   * - ``collision``
     - out
     - 1
     - high for the cycle after edge t + 1 when the read of a beat captured at edge t was dropped

Top function
------------

Groups
~~~~~~

The top's own logic is split by place so that no path crosses the die in one cycle. The north group
stands beside the readout macro and the south group beside the ports, and every signal between the
two passes one register stage in the middle of the spine.

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - Contains
     - Place
   * - north
     - ``u_north_sequencer``, ``u_north_capture``, ``u_north_table``
     - readout sequencer, T1 with its tagging, active shift table and its copy of the shadow
     - landing strip under the macro and the two fields beside its keep-out
   * - mid-spine
     - ``u_mid_spine``, ``u_mid_control``, ``u_mid_reset``
     - T2, the control stage between the north and south groups, the core reset synchronizer and the
       slices' reset register
     - spine, 60 µm tall, centred on the channel between the second and third slice rows
   * - record spine
     - ``u_record_spine``
     - record spine register (e11) and the gathering of the collision pulses
     - spine, between the slices' pins and the south strip, placed by timing
   * - south
     - ``u_south_shadow``, ``u_south_fifo``, ``u_south_regs``, ``u_south_bridge``,
       ``u_south_bus_reset``
     - shift port and shadow table, depth FIFO, AHB-Lite registers, bridge and the AHB reset
       synchronizer
     - south strip, under the lowest slice row

The control stage ``u_mid_control`` carries START with the burst configuration, the FIFO's pop
credits and a copy of the shadow table (with its frame and complete flag) north. It carries the busy
flag, the frame count, NOSHIFT and the switch event of every group 0 with the burst's frame south.
Each of these arrives one edge after it left, and the figures below include that edge.

The record spine takes ``record_valid`` and ``record_first`` from lane 3, in the southern row, so
that no flag has to gather all eight slices in the half period after their pins. Every slice has the
same latency, so the lanes always agree. The collision pulses are registered beside each lane and
ORed one edge later, which CADENCE, being sticky, does not show.

Readout sequencer
~~~~~~~~~~~~~~~~~

A START delivered by the AHB bridge starts a burst when the sequencer is idle and the core is not in
reset. After a core reset the bridge also drops a START that reaches the core before the core's first
status report has been acknowledged (see `Configuration and status crossing`_). The core then takes
its snapshot: CLEAR, DECAY, OCC_MASS, WINDOW, CONF_MIN and FRAME as they stood when
the START write was accepted, plus the dither, and the burst counter advances. The burst uses only
this snapshot, whatever is written afterwards.

The START reaches the sequencer through the mid-spine control stage, one edge after the bridge's
start register. The sequencer's busy flag rises at the second edge after that register, and the
first request follows at the third or fourth, depending on the pair slot.

The sequencer requests groups 0 to 511 (``burst_req`` high, ``pixel_addr`` = g) in pairs, even then
odd on consecutive cycles. It requests a pair only when the depth FIFO's free entries cover every
record in flight (requested and not yet in the FIFO) plus the pair. Pauses are therefore whole pairs, and
between bursts the sequencer waits for the next even slot.

Returned beats are tagged with g by counting returns. A returned beat is accepted only while requests
are outstanding, so beats that a core reset orphaned are dropped. T1's clock gates open on the same
count (see `Pipeline`_). The burst ends when group 511 has
returned to T1. The core's busy flag then falls and the frame count advances. The last records leave
11 cycles later, or later still under back-pressure, and a new burst may already be running by then.

Depth FIFO
~~~~~~~~~~

The FIFO sits in the south strip. Its words are 257 bits wide: the 256-bit depth word and the first
flag, which is set on the word that holds group 0's records and drives ``depth_first``. Records are
never lost, repeated or reordered, except that a core reset discards every record in flight.

The depth is chosen so that ``depth_ready`` held high never stalls the sequencer. The sequencer
takes a credit at the edge t that launches a request, and the credit comes back 18 edges later:

.. list-table::
   :header-rows: 1

   * - Step
     - Edges
     - Edge reached
   * - macro captures the request
     - 1
     - t + 1
   * - macro launches the data
     - 2
     - t + 3
   * - macro launch to the FIFO head
     - 12
     - t + 15
   * - word leaves, pop registered beside the FIFO
     - 1
     - t + 16
   * - pop passes the mid-spine control stage
     - 1
     - t + 17
   * - pop added to the credit count
     - 1
     - t + 18

A pair decision at full rate therefore finds 18 credits out and needs two more for the pair. The
FIFO has 20 entries: 19 stored words and the output register. With ``depth_ready`` held high it never
holds more than one word, so it behaves as the single register e12 and adds no latency. Every
register added on the pop's way north adds one entry.

While ``depth_ready`` is high, a burst merges in 512 cycles, counted from its first beat to its last
with both included. Back-pressure lengthens the burst, because the sequencer stops at the credit
limit.

Every arriving record is written into the stored word at the write pointer, also one that goes
straight to the output register because the store is empty and the head is free. The pointer then
stays, so that word is free for the next record. This keeps ``depth_ready``, a late input, off the
store words' clock gate enables, which missed at 833.3 ps in R029. The unused words' contents are
not visible at any port.

Shift table
~~~~~~~~~~~

The table holds one 6-bit signed shift for each of the 64 blocks. It is double-buffered. The active
copy tags the beats, and a shadow copy with an 8-bit beat mask and a 4-bit frame number is filled from
the shift port in eight beats of 64 bits.

Byte i (bits [8i+7:8i]) of beat j carries the shift of block 8j + i in its low six bits. The spare
bits of the eight bytes form ``spare[2i+1:2i] = byte i [7:6]``, where ``spare[2:0]`` is the beat index
j, ``spare[6:3]`` is the frame number, and ``spare[15:7]`` is ignored. For beat 1 of the table for
frame 5, spare = 0x0029, so bytes 0 to 2 carry 01, 10 and 10 in their top bits, and bytes 3 to 7 carry
00. A shift of -3 is written as 0x3D in the low six bits.

A beat whose frame number differs from the shadow's restarts the shadow, which then holds only that
beat. A beat of the same frame is written into its slot and sets its mask bit, and a repeated beat of
the same frame overwrites its slot. When all eight mask bits are set the shadow is complete, and
``shift_ready`` stays low until the shadow is dropped at a switch event. Its register takes, for a
stored beat of the shadow's frame, the precomputed test whether that beat's row is the last one
missing, and otherwise the plain complete test, so the beat's fields only select the outcome
(R029: the port's path missed by 5.2 ps at 833.3 ps when the full mask was formed first).

The shadow sits in the south group at the shift port. The active table sits beside T1 and decides
on a copy of the shadow, its frame and its complete flag, which passes the mid-spine stage and lags
the shadow by two edges. A table is therefore used only if its last beat was accepted at least 3
edges before T1 captures group 0.

The table is switched at T1 tagging, when group 0 of a burst with frame F returns. If the copy is
complete and names F, it becomes the active table. Otherwise the burst runs with every shift zero and
STATUS.NOSHIFT is set. Beats of the previous burst still on their way to T1 keep the previous table,
because group 0 is the switch point.

Every group 0 also sends a switch event with F south through the mid-spine stage, whether or not the
table was used. It reaches the shadow at the second edge after T1 captured group 0. Below, a frame is
ahead of F when (frame - F) mod 16 lies in 1..7. At the edge of the event the shadow drops its table,
complete or not, unless the table's frame is ahead of F. This drops a table that was just used, one
for a frame that was skipped, and one that completed too late for its own burst. A table that is ahead
is kept and goes on filling, and once complete it waits with ``shift_ready`` low for its burst. When a
complete table is dropped, ``shift_ready`` rises at the edge of the event.

From the edge of the event until the next switch event, a beat whose frame is not ahead of F is taken
(``shift_ready`` is high) and discarded, so it changes neither the shadow nor its copy. A late table
therefore never closes the port.

After a core reset there is no last frame until the first switch event. Until that event reaches the
shadow, every beat is taken and discarded, so the shadow stays empty. The first burst after a core
reset must use CLEAR, so it loses nothing by running without shifts, and a table from before the reset
that is offered again before that event cannot wait in the shadow for a later burst that happens to
carry the same frame number. The port does not show when the event has passed, so the estimator starts
again with the table for the second burst after the reset only once the first burst's ``depth_first``
word has been offered at the depth port. That word comes 9 edges after the event or later. A table
started earlier may lose its first beats, and the second burst then runs without shifts and sets
NOSHIFT. A table from before the reset that is offered after the event is judged like any other beat,
so it is ahead of the first burst's frame and waits, and only the estimator's rule keeps it out. Power-up counts as a core reset here, since
``rst_n`` must be applied then, so the first burst after power-up also runs without shifts and sets
NOSHIFT.

As an example, burst 5 captures group 0 in T1 at edge 1000, and the last beat of table 5 is taken at
edge 998:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 998
     - shadow complete with frame 5, ``shift_ready`` falls
   * - 1000
     - group 0 of burst 5 finds the copy incomplete, so burst 5 runs with zero shifts and NOSHIFT is
       set
   * - 1002
     - switch event with frame 5 at the shadow. Table 5 is not ahead of 5 and is dropped, and
       ``shift_ready`` rises
   * - 1232 to 1239
     - table 6 is taken, because 6 is ahead of 5, and waits
   * - about 1532
     - group 0 of burst 6 uses table 6

A beat of table 5 offered after edge 1002 is taken and discarded.

Configuration and status crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers live in ``hclk``. Configuration crosses to ``clk`` through a four-phase request and
acknowledge handshake, with the data held in ``hclk`` registers while it crosses, and status crosses
back the same way. After either reset ends, and after every register write, the bridge reloads the
core's copy of the configuration from the ``hclk`` registers. Every START carries its whole
configuration, the snapshot taken at its own CTRL write, and the core's copy takes that snapshot at
the edge at which the START reaches the core. The copy is read only at that edge, so a reload between
STARTs changes no burst. A START kept through ``hresetn`` therefore runs with its own snapshot and
never with the reset values, and the reload after ``hresetn`` only affects the START after it. Each status signal passes one register stage between its source and the
bridge. Busy and end of burst, the frame count and NOSHIFT pass the mid-spine control stage, and the
slices' collision pulses pass the record spine's per-lane registers before they are ORed into
CADENCE.

The core sends status reports continuously, whether or not a burst runs. It sends the next report at
the first ``clk`` edge at which the previous one has been acknowledged and the acknowledge has gone low
again. A report holds the busy flag and the frame count as they leave the control stage at that edge,
and the CADENCE and NOSHIFT events gathered since the previous report. The ``hclk`` side takes each
report once, in order.

The status delay follows from the handshake. We allow each crossing three edges of the receiving
clock up to the synchronizer's output, one more than its two flops because the first can go
metastable, and the receiving side acts at the next edge. A report is then taken at most 4 ``hclk``
periods (8 ns) after it is sent. Its acknowledge reaches the sender and drops the request within
4 ``clk`` periods, the acknowledge falls 4 ``hclk`` periods later, and the next report goes within
4 more ``clk`` periods, so reports go at most 8 ``hclk`` and 8 ``clk`` periods apart. A change that
just misses a report also passes the control stage (1 ``clk`` period) and waits for the next report to
be taken, so STATUS shows it within 12 ``hclk`` and 9 ``clk`` periods, 32.0 ns at 1.125 GHz and
31.5 ns at 1.2 GHz. For example, BUSY falls and FRAME_COUNT advances within that bound after group
511 reaches T1. CORE_RESET rises once the alive flag, cleared at the core's reset edge, has crossed
(3 ``hclk`` periods, 6.0 ns). It falls after the 12 quiet edges and the first report's round trip
(4 ``hclk`` periods to its acknowledge and 4 ``clk`` periods to the alive flag) and the flag's
crossing (3 ``hclk`` periods), within 17 ``clk`` and 7 ``hclk`` periods of the core's release,
29.1 ns at 1.125 GHz and 28.2 ns at 1.2 GHz.

STATUS.BUSY is kept in ``hclk``. It is set in the cycle in which a START write is accepted. After that
it falls at the first report that says the core is idle following a report that says a burst runs, so
the reports sampled before the START reached the sequencer do not clear it. It is also cleared while
CORE_RESET reads 1. A START is accepted only while BUSY is 0 and CORE_RESET is 0, and only if the
START write itself carries ENABLE = 1 (every CTRL write also writes ENABLE). Setting BUSY at once closes
the window of several ``hclk`` cycles in which the START is still crossing to the core and the busy
flag is crossing back.

The core keeps an alive flag, which its reset clears and which is set only when the first report sent
after the release has been acknowledged. The status sender leaves its reset as if a report were
outstanding. It sends its first report only once it has seen the acknowledge low at 12 consecutive
``clk`` edges, and it counts only the acknowledge of that report. An acknowledge from before the reset
can still be on its way for about 9 ns after the reset edge: ``hclk`` can take a report until its
synchronizer sees the request fall (up to three ``hclk`` edges, 6 ns), and the acknowledge then needs up
to three ``clk`` edges to cross. The 12 edges (10.7 ns, or 10.0 ns at 1.2 GHz) start at the release,
which is at least one edge after the reset edge, so such an acknowledge is always seen, waited out and never counted. STATUS.CORE_RESET is this flag, inverted and synchronized in
``hclk``. The acknowledge can only come after ``hclk`` has taken that report, so CORE_RESET reads 1 for
at least one ``hclk`` cycle after every core reset, however short. A report that ``hclk`` takes while CORE_RESET reads
1 is acknowledged and discarded: FRAME_COUNT, CADENCE and NOSHIFT are held at 0 while CORE_RESET reads
1, this clear wins over a report's event, and so a NOSHIFT or CADENCE event of the last report before
the reset is never shown after it. While CORE_RESET reads 1 the
``hclk`` side sends nothing to the core. It withdraws a START that is waiting to be sent or is still
crossing, and BUSY reads 0. The core's side of the configuration handshake comes out of its reset
acknowledging, so it takes no request until it has seen the request low once, and the core drops a
START that arrives while its alive flag is clear. A START accepted shortly before CORE_RESET reads 1
therefore never runs after the core's release. A START whose data phase ends at the ``hclk`` edge at
which CORE_RESET rises is withdrawn too, because the clear wins: a STATUS read in the next transfer gives BUSY = 0
and CORE_RESET = 1, and no burst runs for it. When CORE_RESET falls, the bridge reloads the core's
configuration copy and a START can be accepted again.

``hresetn`` clears neither BUSY, nor the flag that a busy report has been taken since the START, nor
the crossing of an accepted START (the waiting START, the request and its held snapshot). Only the core
reset clears them. The ``hclk`` side of both handshakes, the core-alive synchronizer, BUSY and its flag
keep running while ``hresetn`` is low, so status reports are still taken then and BUSY follows the core
through a reset of any length. FRAME_COUNT, CADENCE and NOSHIFT are registers and stay at 0 while
``hresetn`` is low. A START accepted before the pin falls therefore crosses with the snapshot of its
own write and runs, and BUSY stays 1 until the core reports the end of that burst. This holds however
soon after the acceptance the reset takes effect (two ``hclk`` edges at the earliest), and for a reset
that lasts longer than the burst (BUSY falls during the reset, at the core's first idle report after
a busy one). A CTRL write whose address phase is sampled while the pin is low is ignored, like every
transfer during the reset, and this includes one whose data phase ends at the edge where the reset
takes effect. After ``hresetn`` BUSY reads 1 exactly
while a burst or an accepted START is in progress, so it never stays at 1 and a START is never
accepted while a burst started before the reset still runs.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift mode
     - Domain
   * - ``clk``
     - 888.9 ps (1.125 GHz) or 833.3 ps (1.2 GHz) by speed grade, at SS, 0.63 V, 100 C
     - 5.0 ns (200 MHz)
     - sequencer, spine, slices, shift table, FIFO
   * - ``hclk``
     - 2.0 ns (500 MHz), asynchronous to ``clk``
     - 5.0 ns
     - AHB-Lite slave and the register side of the bridge

The clock uncertainty is 25 ps for setup and 8 ps for hold in both modes and at both grades, and the
on-chip variation is 5% (10% on the SRAMs, whose views have a typical corner only). The two clocks
only meet in the bridge's handshakes and in the reset and status synchronizers. The grades are
described under `Speed grades`_.

Each reset is asynchronous at its pin and passes through a two-flop synchronizer (``hacc_sync``) in
its own clock, for assertion as well as release. State clears, and the core's handshake outputs take
their reset values, from registers on the edge at which the synchronized reset is first seen, so every
output changes only on a clock edge. The synchronizer flops are scan flops, so scan test controls both resets through the
chains and needs no bypass. With ``test_mode`` = 1 the request to the readout macro (``burst_req``)
is held low, because the macro has no reset and would otherwise see the random requests of scan shift
and capture. The gate is an AND after the sequencer's request register (the macro's request is
``burst_req & ~test_mode``), because during scan shift the register loads chain data whatever its D
input holds. The gate's delay is part of the request's budget (see `Timing budgets`_). In functional
mode ``test_mode`` is 0, and the constraints state this as a case analysis.

Core reset
~~~~~~~~~~

The core reset takes effect at the third rising edge of ``clk`` after ``rst_n`` falls (the fourth if
the fall is within the first synchronizer flop's setup window). At that edge ``burst_req``,
``depth_valid`` and ``shift_ready`` fall, from registers. A handshake that completes at or before that
edge counts as a transfer at the port. A shift beat taken so is lost with the table, and a depth word
so taken has left HACC. The reset is released in the same way, at
the third edge after ``rst_n`` rises. From power-up until the third edge with ``rst_n`` low,
``burst_req``, ``depth_valid``, ``depth_first`` and ``shift_ready`` are undefined.

``rst_n`` must be held low for at least 8 ``clk`` periods (7.1 ns at 1.125 GHz, 6.7 ns at 1.2 GHz,
so 7.1 ns serves both grades). A shorter pulse is either missed by the synchronizer or taken as a reset of one or more periods. After such a reset the histories, the
records in flight and the shift table are not usable, but the host's view stays consistent: CORE_RESET
reads 1 for at least one ``hclk`` cycle, BUSY falls, FRAME_COUNT, CADENCE and NOSHIFT are cleared, a
START in flight is withdrawn, no depth word leaves after the reset edge, and a START accepted after
CORE_RESET falls runs normally with CLEAR. The slices receive the reset from a
register in the spine and register it once more, so they clear two edges after the top and are
released two edges after it. The record spine drops the slices' records and collision pulses until
both of these registers are out of reset, and STATUS.CORE_RESET is shown by the handshake described
under `Configuration and status crossing`_, so neither needs a long reset. The 8 periods add margin
to both. The top is still in reset when the slices' last records arrive (four periods would do),
and the reset lasts longer than two ``hclk`` periods plus the synchronizer's two ``clk`` periods
(5.8 ns, or 5.7 ns at 1.2 GHz). For a
reset of exactly 8 periods that falls just after edge 0:

.. list-table::
   :header-rows: 1

   * - Edge
     - Top
     - Slices
   * - 3
     - first reset edge, ``burst_req``, ``depth_valid`` and ``shift_ready`` fall
     - running, record registers load
   * - 4
     - in reset, the slices' records are dropped
     - running, record registers load
   * - 5
     - in reset, the slices' records are dropped
     - first reset edge
   * - 10
     - last reset edge
     - in reset
   * - 11
     - released, ``shift_ready`` rises
     - in reset
   * - 12
     - running
     - last reset edge
   * - 13
     - running
     - released

After the release, ``shift_ready`` rises at the third edge after ``rst_n`` rises, so the first shift
beat can be taken at the fourth. STATUS.CORE_RESET falls in ``hclk`` within the status delay, and only
then is a START accepted.

.. list-table::
   :header-rows: 1

   * - Cleared by ``rst_n``
     - Kept through ``rst_n``
   * - sequencer and outstanding requests, T1, T2, slice pipelines, record registers, depth FIFO,
       active and shadow shift table, burst counter (the dither restarts at 0), frame count, core busy
       flag, core copy of the configuration (reloaded after release), a START still crossing,
       STATUS.BUSY, STATUS.CADENCE and STATUS.NOSHIFT
     - SRAM contents (kept but unusable, because a burst cut short leaves its pixels half merged), the
       ``hclk`` configuration registers, STATUS.BUSERR

The first burst after a core reset must use CTRL.CLEAR, as must the first burst after power-up.
``rst_n`` must also be applied at power-up, because STATUS.BUSY and the START crossing in ``hclk``
are cleared by the core reset and not by ``hresetn``.

AHB reset
~~~~~~~~~

``hresetn`` takes effect and is released at the third rising edge of ``hclk`` after its pin changes.
It returns every register to its reset value, including the sticky STATUS bits and FRAME_COUNT.
AHB-Lite releases HRESETn just after an ``hclk`` edge, and a master may start a transfer in the very
next cycle, while the registers are still in reset. So the slave samples the pin itself with each
address phase. It ignores a transfer sampled while the pin is low, and from the first edge at which it
samples the pin low ``hreadyout`` stays 1. A transfer sampled after the pin rose is taken and held
with ``hreadyout`` low until the registers' reset has ended, and is then served. This costs one wait
state for a transfer in the first cycle after the rise and none for one in the second, so every
transfer whose address phase follows the rise is served with its effect. An erroring one sets BUSERR
at the end of its first ERROR cycle. ``hresetn`` must be held low for at least two ``hclk`` periods. The core keeps running, and a burst in progress
completes with its snapshot. STATUS.BUSY and an accepted START that is still crossing are kept, as
described under `Configuration and status crossing`_. FRAME_COUNT reads 0 until the core's first
status report after the reset. After the release the bridge reloads the core's configuration copy
with the reset values, which only the next START uses.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

The design is fully scanned with one clock domain per chain. ASAP7 scan flops have no asynchronous
reset, so every functional reset is synchronous, from the synchronizers above. Each slice has four
chains, the top has six ``clk`` chains and one ``hclk`` chain, 39 in all. Chains are stitched by
location after the first global placement. Shift runs at 200 MHz with ``scan_en`` high.

Every clock gate is the wrapper ``hacc_icg`` around the kit's ``ICGx1_ASAP7_75t_L``. Its test enable
is tied to ``scan_en``, so every gated register shifts in scan mode.

Speed grades
~~~~~~~~~~~~

HACC has two speed grades, 1.125 GHz and, from release 1.3, 1.2 GHz. Each level has one layout,
which is closed at 833.3 ps at the same corner, uncertainty and variation and signed off at both
periods, and a part is binned at test. Both grades run the same cycles: a beat's latency is 12
cycles and a burst merges in 512. The merge is dead time for the sensor, and the faster grade
shortens it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.125 GHz
     - 1.2 GHz
   * - ``clk`` period
     - 888.9 ps
     - 833.3 ps
   * - merge of a burst, 512 cycles
     - 455 ns
     - 427 ns
   * - macro data window, the macro's launch to its first register (see `Timing budgets`_)
     - about 255 ps
     - about 199 ps
   * - readout macro's return, two periods from capture to launch
     - 1.78 ns
     - 1.67 ns

Only the ``clk`` period changes with the grade. ``hclk`` stays at 2.0 ns for the AHB-Lite bus and
scan shift at 5.0 ns. The external delays stay the same in ns, because the parts behind them do not
speed up: the readout macro's 580 ps clock-to-output and setup (its views are the same at both
grades), 400 ps on the depth port, 360 ps on the shift port and 1.0 ns on the AHB-Lite port.

Each grade and mode has its own constraints, except the slice's shift mode:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - 1.125 GHz
     - 1.2 GHz
   * - slice, functional
     - ``constraints/hacc_slice_func.sdc``
     - ``constraints/hacc_slice_func_1200.sdc``
   * - slice, scan shift
     - ``constraints/hacc_slice_shift.sdc``
     - ``constraints/hacc_slice_shift.sdc``
   * - top, functional
     - ``constraints/hacc_top.sdc``
     - ``constraints/hacc_top_1200.sdc``
   * - top, scan shift
     - ``constraints/hacc_top_shift.sdc``
     - ``constraints/hacc_top_shift_1200.sdc``

The top's 1.2 GHz SDCs differ from the 1.125 GHz ones in the ``clk`` period and in two bounds that
equal one core period, 833.3 ps: the crossings between ``clk`` and ``hclk`` (``set_max_delay
-ignore_clock_latency``, in both directions and in both modes) and, in functional mode, the paths
from the reset inputs ``rst_n`` and ``hresetn``. The slice's 1.2 GHz functional SDC differs in the
period and in the port budgets (`Slice port budgets`_). The slice's shift SDC holds nothing that
follows the core period, so it serves both grades.

Both levels are synthesized, placed, routed and repaired against the 1.2 GHz SDCs, the top against
the slice's budget views at 1.2 GHz. The same layouts are then signed off at both grades.

Floorplan
---------

Slice
~~~~~

The slice is sized from its synthesized netlist and SRAMs at 52% utilization and made about twice
as tall as wide, all pins on the edge that faces the spine.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - cell area
     - the 18,215 cells of the netlist that fed the first layout (B = 10)
     - 2,782 µm²
   * - scan growth
     - every flop becomes its scan twin after the floorplan
     - 330 µm²
   * - SRAM area
     - 6 x 16.72 x 84 µm
     - 8,427 µm²
   * - core area
     - (2,782 + 330 + 8,427) / 0.52
     - 22,190 µm²
   * - core outline
     - width w with 2w x w = 22,190 µm², w rounded to the 0.054 µm placement site and the height
       to steps of 2.16 µm (8 rows, on the M4 pitch)
     - 105.354 x 211.680 µm
   * - die
     - core plus one 2.16 µm step above and below for the edge rails and their straps
     - 105.354 x 216.0 µm

The floorplan reads 51.7% utilization. Timing and hold repair add cells, and the routed slice reads
54.2%.

The master has its pins on the east edge, input pins at mid-height. Its 365 signal pins take a small
part of the 211.7 µm core edge (about 4,400 M4 tracks). The six SRAMs stand in two rows of three
along the west (outer) edge, bank 0 flush with the north edge and bank 1 with the south edge. They
are flipped (MY) so that their pins, on one long edge in M4, face east, with 5.4 µm pin channels
between them. The SRAM field is about 61 µm wide, and the merge datapath fills the band of about 44
µm between it and the pin edge, plus the 44 µm between the two banks. The slice routes M1 to M6 and
has no M7 obstruction, so the top can route over it.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - width
     - 2 x 105.354 µm slice columns + 80 µm spine + about 5 µm at each side, rounded so that the
       macro, centred on the spine, has its origin on the 0.576 µm pitch common to M3, M5 and M7
     - 300.544 µm
   * - macro and keep-out
     - 40 µm macro + 8 µm cell keep-out
     - 48 µm
   * - landing strip
     - T1 (2,143 flops), the request registers, the active table and its copy of the shadow (about
       770 flops). Their scan flops take about 1,060 µm², half of the 176 x 12 µm strip under the
       macro and its keep-out.
     - 12 µm
   * - slice stack
     - 4 x 216 µm + 3 channels x 10 µm
     - 894 µm
   * - south strip
     - depth FIFO (20 x 257 flops) and its read multiplexer, shadow table (384 flops), AHB slave and
       bridge, with the FIFO's store kept out of the spine above
     - about 32 µm
   * - core margin
     - 1.08 µm at the north and south edges
     - 2.16 µm
   * - height
     - sum of the above, on whole rows of 0.27 µm
     - 988.2 µm

From north to south the top contains the macro, centred on the spine with its pins on its south face
and an 8 µm cell keep-out, then the landing strip, four rows of slices with channels of 10 µm, and
the south strip with the depth, shift and AHB ports. Slices 0 to 3 form the west column (R0) and 4
to 7 the east column (MY), each north to south in lane order, so every slice's pins face the spine
and no lane's bus crosses the spine's centre line. The top's own groups are placed as given under
`Groups`_.

The spine width is set by routing, not by cells. Just north of the mid-spine stages it carries the
T1 to T2 bus south (2,048 data bits, eight 6-bit shifts, valid, g and 47 configuration bits, 2,153
wires, 10 more than before release 1.4 for CONF_MIN), the lanes of the two northern rows north from
T2 (about 1,100 wires), their records south (136 wires), and the control stage's wires north (the
shadow copy, START with its configuration and the pop, 436 wires) and south (15 wires), about 3,800 in all. An 80 µm spine offers 1,666 M5 and
1,250 M7 tracks, so at 70% use it carries about 2,040 of them, and the rest run on M7 over the inner
80 µm or so of each slice column. Nothing but power crosses the macro. Slices route M1 to M6, the top
M1 to M7, and M8 and M9 carry only power.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a logic fix found late can be made by changing the
metal layers alone. A group holds ten LVT cells, with every input tied low by its own tie cell and
every output left open. The two levels have different mixes.

.. list-table::
   :header-rows: 1

   * - Slice
     - Top
     - Instance
     - Note
   * - ``TIELOx1``
     - ``TIELOx1``
     - ``spare_gN_tielo``
     - drives the net ``spare_gN_tie``, which holds every input of the group
   * - ``INVx2``, ``BUFx2``
     - ``INVx2``, ``BUFx2``
     - ``spare_gN_inv``, ``spare_gN_buf``
     -
   * - ``NAND2x2``, ``NOR2x2``
     - ``NAND2x1``, ``NOR2x1``
     - ``spare_gN_nand2``, ``spare_gN_nor2``
     -
   * - ``XOR2x1``
     - ``XOR2x1``
     - ``spare_gN_xor2``
     -
   * - ``AO21x1``
     - ``AO21x1``
     - ``spare_gN_ao21``
     -
   * - ``OR5x2``
     - ``OA21x2``
     - ``spare_gN_or5``, ``spare_gN_oa21``
     -
   * - ``AO22x1``
     - ``AO22x1``
     - ``spare_gN_ao22``
     - makes a 2:1 multiplexer with the group's inverter on the select, since the kit has no
       multiplexer cell
   * - ``DFFHQNx1``
     - ``DFFHQNx1``
     - ``spare_gN_dff``
     - clock pin on ``clk``, so it is a sink of the clock tree

The slice's mix changed in release 1.3. Release 1.2's ECO showed that a zero test of ten inputs
built from x1 spare gates 15 to 40 µm apart costs 60 to 110 ps a level. The slice therefore holds an
``OR5x2`` and the two-input gates at x2 drive in place of the ``OA21x2`` and the x1 ``NAND2`` and
``NOR2``, so that two neighbouring groups build such a test in two levels (two ``OR5x2`` and a
``NOR2x2``). The top keeps its mix. The slice's mix is ``SPARE_MIX`` in the slice's ``config.mk``.

The groups make up 1.3% of the slice's and 1.6% of the top's own placed standard cells, counted
without fill and taps in the layouts of R017. Release 1.3 keeps the number of groups and of cells in
each.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid pitch
     - Groups
     - Spare cells
     - Share of the placed cells
   * - slice
     - 18 µm
     - 32
     - 320
     - 1.30% (24,670 design cells)
   * - top, own cells
     - 26.5 µm
     - 80
     - 800
     - 1.56% (51,228 design cells)

The groups stand on a square grid that is symmetric about the core's centre lines, so that a fix
anywhere in the standard-cell area has a group nearby. A grid point takes a group only where one
row holds the whole group, at a clearance from every macro and its halo and from every placement
blockage. In the slice the clearance is 3 µm, so the groups fill the datapath band east of the SRAM
field and the band between the two banks, and the SRAMs' pin channels stay free. At the top the grid
is narrowed to the spine and the south strip, so no group lies in a slice, in the readout macro or
its 8 µm keep-out, in the 10 µm channels between slices or in the margins beside them. The top's
clearance is 13 µm, which also keeps the groups out of the 12 µm landing strip under the keep-out,
whose cells have only a third of a period on the macro's paths. The pitch is ``SPARE_PITCH`` and the clearance ``SPARE_CLEARANCE`` in
each level's ``config.mk``.

The groups are added after global placement, before detailed placement
(``flow/spare_cells.tcl``, with ``flow/top/spare_cells.tcl`` for the top's areas), each at its grid
point, and the detailed placer legalizes them. The combinational cells, the tie cells and the tie
nets are marked dont_touch, so that repair leaves them alone. The flop is not, because the tree
builder cannot connect a dont_touch sink. Every spare instance and tie net begins with ``spare_``,
so that a check of a frozen layout can except them by the pattern ``spare_*``. The slice's floorplan
check leaves the spare flops out of its full scan rule, because they hold no state of the design and
sit on no scan chain.

Clocking
~~~~~~~~

``clk`` enters at the south edge. A trunk runs up the spine with taps at each slice pair, the landing
strip and the macro. The top's tree is balanced against the slices' insertion delay, taken from their
timing views. The SRAMs are clocked early enough to meet their 50 ps input hold. ``hclk`` stays in the
south strip. Each level's tree is built once, against the 1.2 GHz SDCs, and serves both grades, and
its structure is that of the earlier releases.

Timing budgets
--------------

The core period is 888.9 ps at the 1.125 GHz grade and 833.3 ps at the 1.2 GHz grade, less 25 ps
of setup uncertainty at both. The external delays do not change with the grade (see `Speed
grades`_), so every path between a register and the readout macro or a ``clk`` port loses the whole
55.6 ps by which the period shrinks.

.. list-table::
   :header-rows: 1

   * - Path
     - 1.125 GHz
     - 1.2 GHz
     - Where it goes
   * - macro data to T1
     - 888.9 - 580 - 25 = 283.9 ps
     - 833.3 - 580 - 25 = 228.3 ps
     - T1's setup and the wire across the 8 µm keep-out into the landing strip
   * - request to macro
     - 888.9 - 580 (macro setup) - 25 = 283.9 ps
     - 833.3 - 580 - 25 = 228.3 ps
     - clock-to-output of the request registers, placed beside the macro's pins, the ``test_mode``
       gate on ``burst_req`` and their wire
   * - SRAM read data to H1
     - 888.9 - 218 (read data after the clock) - 25 = 645.9 ps
     - 833.3 - 218 - 25 = 590.3 ps
     - bank select into H1, beside the SRAM field
   * - T1 to T2
     - one period
     - one period
     - about 450 µm down the spine
   * - T2 to slice pins
     - 519 to 570 ps by port group
     - 491 to 542 ps by port group
     - the slice's input delay (see `Slice port budgets`_), about 340 µm from mid-spine to the
       input pins of the northern and southern rows
   * - slice pins to S0
     - the rest of the period, less uncertainty
     - the rest of the period, less uncertainty
     - inside the slice, where S0 sits at the pins
   * - slice record register to pins
     - the rest of the period, less uncertainty
     - the rest of the period, less uncertainty
     - inside the slice, where ``rec_*`` come from registers
   * - slice pins to record spine register
     - 445 to 563 ps by port group
     - 417 to 535 ps by port group
     - the slice's output delay, the first leg of the record's way south
   * - record spine register to FIFO head
     - one period
     - one period
     - the rest of the way to the south strip, about 800 µm for both legs together from the
       northern row
   * - FIFO to ``depth_*`` ports
     - 888.9 - 400 - 25 = 463.9 ps
     - 833.3 - 400 - 25 = 408.3 ps
     - output register in the south strip

The macro's data path is tighter than the table shows, because the 5% late derate of the on-chip
variation also applies to the macro's 580 ps arc and takes 29 ps more. The macro's fresh data therefore have
about 255 ps to reach T1 at 888.9 ps and about 199 ps at 833.3 ps.

Each lane's record spine register is placed far enough south that the second leg fits in one
period.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice is implemented and signed off against its own SDCs, so their input and output delays
are its port budgets. Every budget counts from the mean clock arrival at the slice's registers.
The slice's inputs are driven by a ``BUFx4_ASAP7_75t_L`` and its outputs load 10 fF. Each grade
has its own functional budgets, and both grades share the shift mode's.

Release 1.0 gave every group half the period. Its flat timing (R014) showed that this does not
fit the top: the spine from T2 to the far copies needs up to 566 ps, and the record spine
registers need up to 566 ps from the slice pins, while the slice's own side of most port paths is
short. We therefore set each budget between two figures from that flat timing, both counted from
each copy's own mean clock arrival. The first is the top's worst delay to or from the group's
pins over the eight copies. The second is the least room that the slice's own port paths leave
(the budget at which the worst pin of the group would have no slack inside the slice), or the
slice's own sign-off figure where that is less or where the flat run had no path (``scan_en``,
which the top then held by case analysis in both modes). The budget is the midpoint, rounded to 5 ps,
so that each side keeps about the same margin.

One figure for all beat inputs, or for all record outputs, does not fit, because the top's worst
pin and the slice's worst pin are not the same. The peak count field (``rec_data[15:6]``) leaves
from the write-back stage's register, which sits beside the banks because it also feeds the SRAM
write data. Its slice side needs 361 ps to the pin and leaves room for 503.1 ps outside, while
``rec_valid`` of copy 0 needs 566.2 ps on the top's side. The groups below follow the ports'
sources.

.. list-table:: Release 1.1's derivation, functional mode at 1.125 GHz, setup at SS (ps)
   :header-rows: 1

   * - Port group
     - Top's worst (pin, copy)
     - Slice's room (pin)
     - Budget
   * - beat control: ``in_valid``, ``in_group``
     - 495.5 (``in_group``)
     - 614.2 (``in_valid``)
     - 555
   * - fresh counts: ``in_fresh``
     - 565.6 (``in_fresh[209]``, copy 7)
     - 664.1
     - 615
   * - beat settings: ``in_shift``, ``in_clear``, ``in_decay``, ``in_dither``, ``in_occ_mass``,
       ``in_window``, and ``rst_n``
     - 554.8 (``in_dither``)
     - 671.7 (``in_shift``)
     - 615
   * - record control: ``rec_valid``, ``rec_first``, ``collision``
     - 566.2 (``rec_valid``, copy 0)
     - 673.4 (``rec_valid``)
     - 620
   * - record fields: ``rec_data[5:0]`` and ``rec_data[31:16]``
     - 532.8 (``rec_data[17]``)
     - 614.0 (``rec_data[31]``)
     - 575
   * - peak count: ``rec_data[15:6]``
     - 415.1 (``rec_data[11]``)
     - 503.1 (``rec_data[11]``)
     - 460

The 1.2 GHz budgets come from the budget table of release 1.3's first layouts (R026), which were
closed against the 1.125 GHz budgets scaled by the ratio of the periods. That table had positive
margins everywhere, but split unevenly (``in_fresh`` kept 130.7 ps on the top's side and 18.1 ps on
the slice's), so each budget was moved until the group's setup slack was split about evenly between
the top and the slice. Each 1.125 GHz budget is the 1.2 GHz one plus half of the 55.6 ps between
the periods, so both sides gain 27.8 ps at the slower grade. The peak count is the exception:
the sign-off configuration gives the top at least half the period at every output, so its budget is
417 ps at 1.2 GHz and 445 ps at 1.125 GHz. The table above gives release 1.1's
derivation at 1.125 GHz, which those budgets replace.

.. list-table:: Functional mode, maximum budgets by grade (ps)
   :header-rows: 1

   * - Port group
     - 1.125 GHz
     - 1.2 GHz
   * - beat control: ``in_valid``, ``in_group``
     - 519
     - 491
   * - fresh counts: ``in_fresh``
     - 548
     - 520
   * - beat settings: ``in_shift``, ``in_clear``, ``in_decay``, ``in_dither``, ``in_occ_mass``,
       ``in_window``, ``in_conf_min`` (from release 1.4) and ``rst_n``
     - 570
     - 542
   * - record control: ``rec_valid``, ``rec_first``, ``collision``
     - 563
     - 535
   * - record fields: ``rec_data[5:0]`` and ``rec_data[31:16]``
     - 520
     - 492
   * - peak count: ``rec_data[15:6]``
     - 445
     - 417
   * - scan: ``scan_en``, ``scan_in``, ``scan_out``
     - 444.4
     - 416.7

The scan ports keep half the period in functional mode. The top's SDC holds ``scan_en`` low there
and times scan port setup only in shift mode, so these paths have no setup check at the top in
functional mode, and ``scan_en`` has no path at the top at all. ``scan_en`` is a port group of its
own in every slice SDC, with the same budgets as ``scan_in``, so that the budget table shows its
own margins and fails a shift-mode group that no flat path reaches.

The hold budgets (the SDCs' minimum delays, at FF) are the same at both grades and in shift mode:

.. list-table:: Minimum budgets (ps)
   :header-rows: 1

   * - Port group
     - Budget
   * - fresh counts: ``in_fresh``
     - -10
   * - every other group, scan included
     - 0

The spine reached some copies' ``in_fresh`` pins up to 0.3 ps before their mean clock arrival, so
the minimum input delay of ``in_fresh`` is -10 ps. This sits nearer the slice's side (12.5 ps of own
hold slack at a 0 ps budget in release 1.0) than the midpoint, because the slice's flow repairs
hold past its budget. A minimum delay below zero asks more hold of the slice, never less.

The record and scan outputs leave from registers beside the pins, and the scan inputs reach a
chain's first flop at once, so the slice's own side of their hold is a few ps (0.5 to 0.9 ps at the
outputs and 3.9 ps at the scan inputs in R026), while the top's spine wires hold far more. The
sign-off configuration allows no minimum budget above 0, so this cannot be moved to the top's side
by the budgets. It stays a listed weakness of the slice's side.

The top is implemented against the budgets (see the integration notes), so its flow repairs its
own side of every hold budget. Both levels repair hold to 10 ps before routing. After routing the
slice repairs to 16 ps and the top to 22 ps, because the router's single extraction, which serves
both corners, read hold at FF 2 to 7 ps higher than sign-off's (R026).

In shift mode the functional ports keep half of the 5.0 ns period. The top times ``scan_en`` there
as an input of both clocks with the shift budget, and only ``test_mode`` is held. The scan ports
need more at the top, because ``scan_en`` and the chains cross the die through the top's own scan
enable tree and chain wires. The budgets below were set when the top still held ``scan_en`` by case
analysis, so the top's worst figure is of ``scan_in``. Timed since, ``scan_en`` reaches the slices'
pins at most 3,728.1 ps after their clock (the top's 2,000 ps input budget included), 171.9 ps
inside its 3,900 ps budget, and the slice keeps 727.3 ps of room beyond it (R038, both grades):

.. list-table:: Shift mode at both grades, setup at SS (ps)
   :header-rows: 1

   * - Port group
     - Top's worst
     - Slice's room
     - Budget
   * - ``scan_en``, ``scan_in``
     - 3,162.1 (``scan_in[2]``, copy 4)
     - 4,635.6 (``scan_en``)
     - 3,900
   * - ``scan_out``
     - 2,852.7 (``scan_out[2]``, copy 4)
     - 4,776.1
     - 3,815

The integration notes give the margins that each side keeps in the last recorded run, group by group
and for each grade (Slice port budgets).

On the hold side the budget allows the macro 20 ps hold on its inputs. The top's hold was closed
against the stand-in's minimum clock-to-output of 580.0, 407.7 and 301.0 ps at SS, TT and FF, so that
is the floor that a delivered macro must keep (HACC integration notes, Drop-in contract).

Power
-----

The top's grid is an M8/M9 mesh fed from bump points, each rail's points at most 50 µm apart. VDD
and VSS alternate on a 35 µm lattice, so each rail's points are 49.5 µm apart on the diagonal. Over
300.5 x 988.2 µm the lattice has about 9 x 28 sites, about 125 a rail. Every point is modelled as a
pad-sized source on the M9 strap under it. Around the macro the VDD/VSS field is denser, beside the
VDDA points. The slice's grid ends on M6 straps, which are its power pins, and top M7 straps join
them. VDDA has its own M8/M9 straps and bumps over the macro and is never joined to VDD.

The static IR limit of 2.5% per core rail is split between the levels, because their drops add:

.. list-table::
   :header-rows: 1

   * - Level or point
     - Limit
   * - top, bumps to the slice pins and top cells
     - 2.0% per net
   * - slice, its M6 pins to its cells
     - 0.5% per net
   * - macro pins, VDD and VDDA each
     - 2.0% per net

.. list-table::
   :header-rows: 1

   * - Load
     - 1.125 GHz
     - 1.2 GHz
   * - each SRAM (48 in all)
     - 3.0 mW, 144 mW in all
     - 3.2 mW, 153.6 mW in all
   * - macro, VDD (digital, from the core grid)
     - 40 mW
     - 42.7 mW
   * - macro, VDDA (quiet)
     - 15 mW
     - 16.0 mW
   * - cells
     - from the workload's activity on the placed design
     - from the workload's activity on the placed design

The SRAM and macro figures at 1.2 GHz are those at 1.125 GHz scaled with the clock. The cells'
power is reported at both grades by the sign-off runs.

At the kit's nominal 0.7 V, the macro's 15 mW on VDDA is 21 mA and 2.0% is 14 mV, so the VDDA path
from its bumps to the macro's pins may have at most 0.65 ohm. At 1.2 GHz the 16.0 mW are 23 mA,
and the path may have at most 0.61 ohm. The bump map is an integration assumption, and an early
static IR run on the placed top checks it before the grid is fixed.

Threshold voltages
------------------

LVT cells are used freely. SLVT cells may make up at most 25% of the cells of each level, and they
are meant for the slice's history loop (SRAM read through shift, merge and write) and the bus paths
above.
