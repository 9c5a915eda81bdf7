R001: first synthesis of both levels
====================================

The first full-size synthesis of each level counted cells and set the sizing parameter. Both runs used the
slow-corner LVT and RVT libraries, a clock of 888.9 ps and a throwaway constraint file, at commits 6afc104
(slice) and a3f56d1 (top, with the slices and the readout macro as black boxes).

.. list-table::
   :header-rows: 1

   * - Level
     - BIN_WIDTH
     - Cells
     - Flops
     - Area (um2)
     - Timing
   * - slice
     - 10
     - 19,564
     - 4,520 (+8 clock gates, 6 SRAMs)
     - 10,871
     - met, and still met at 720 ps
   * - slice
     - 8
     - 16,643
     - 4,024
     - 10,524
     - met
   * - top, own logic
     - (not used)
     - 20,408
     - 10,551
     - 10,111
     - -6 ps in the wire estimate

The plan expected 26,000 cells a slice. BIN_WIDTH = 10 comes nearest to it, so it stays at its planned
value. The slice is smaller than planned because the history pipeline needs only about 4,500 flops and the
merge lanes map onto few wide cells. The top's own logic is above the planned 15,000, as the plan's review
(R10) expected: the depth FIFO alone holds 18 words of 257 bits (4,630 flops), and T1 and T2 carry the
2,048-bit beat with its tags. The specification now plans about 20,000 cells a slice and 20,000 for the
top's own logic. Both stay under the size ceiling of the sign-off limits.

The first slice version sat at zero slack with decay and the saturating add in one stage and encoded echo
positions. Moving the decay decrement into the shift stage (decay commutes with the shift, since zero fill
decays to zero) and comparing echo positions as one-hot vectors gave the margin above. In the top,
``depth_ready`` into the FIFO count was 66 ps short. It now only selects between next states formed a cycle
earlier.

Not run here: placement, clock tree, hold, and any timing of paths through the slice at the top.
