HACC interface
==============

The host programs HACC over AHB-Lite and starts one burst at a time. During a burst HACC reads the
zone from its readout macro, takes the block shifts for that frame from the motion estimator, and
streams 512 depth words of eight records each to the point-cloud engine. This document gives every
top port and register and what is seen at them, including the cases where two requests meet on one
address or resource. The function behind them is in the specification (``doc/specification.rst``).

Ports
-----

All ports are on the south edge. The budget is the external delay in the port's clock. For an input it is
the latest arrival after the clock edge, and for an output the time the receiver needs before its
capture edge. The minimum (hold) external delay is 0 ps on every port. Inputs are driven by a
``BUFx4_ASAP7_75t_L`` and outputs load 10 fF, in every mode.

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - 888.9 ps (1.125 GHz) or 833.3 ps (1.2 GHz) period, by speed grade
     - core clock
   * - ``rst_n``
     - 1
     - in
     - async
     - synchronized
     - core reset, active low
   * - ``hclk``
     - 1
     - in
     -
     - 2.0 ns period
     - AHB-Lite clock, asynchronous to ``clk``
   * - ``hresetn``
     - 1
     - in
     - async
     - synchronized in ``hclk``, released within 1.0 ns of an ``hclk`` edge
     - AHB reset, active low, released synchronously
   * - ``hsel``
     - 1
     - in
     - ``hclk``
     - 1.0 ns
     - slave select
   * - ``htrans``
     - 2
     - in
     - ``hclk``
     - 1.0 ns
     - transfer type (NONSEQ and SEQ are transfers, IDLE and BUSY are not)
   * - ``hwrite``
     - 1
     - in
     - ``hclk``
     - 1.0 ns
     - write when high
   * - ``hsize``
     - 3
     - in
     - ``hclk``
     - 1.0 ns
     - transfer size, only word (010) is legal
   * - ``haddr``
     - 12
     - in
     - ``hclk``
     - 1.0 ns
     - byte address within the register block
   * - ``hwdata``
     - 32
     - in
     - ``hclk``
     - 1.0 ns
     - write data, in the data phase
   * - ``hready``
     - 1
     - in
     - ``hclk``
     - 1.0 ns
     - previous transfer complete on the bus
   * - ``hrdata``
     - 32
     - out
     - ``hclk``
     - 1.0 ns
     - read data, in the data phase
   * - ``hreadyout``
     - 1
     - out
     - ``hclk``
     - 1.0 ns
     - low only in the first cycle of an ERROR response
   * - ``hresp``
     - 1
     - out
     - ``hclk``
     - 1.0 ns
     - 1 for ERROR
   * - ``depth_data``
     - 256
     - out
     - ``clk``
     - 400 ps
     - eight records, lane s in ``[32*s +: 32]``
   * - ``depth_valid``
     - 1
     - out
     - ``clk``
     - 400 ps
     - a depth word is offered
   * - ``depth_first``
     - 1
     - out
     - ``clk``
     - 400 ps
     - the word offered holds group 0's records
   * - ``depth_ready``
     - 1
     - in
     - ``clk``
     - 400 ps
     - the point-cloud engine takes the word
   * - ``shift_data``
     - 64
     - in
     - ``clk``
     - 360 ps
     - one shift table beat
   * - ``shift_valid``
     - 1
     - in
     - ``clk``
     - 360 ps
     - a beat is offered
   * - ``shift_ready``
     - 1
     - out
     - ``clk``
     - 360 ps
     - HACC takes the beat
   * - ``scan_en``
     - 1
     - in
     -
     - 2.0 ns in shift mode
     - scan shift enable and the clock gates' test enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     -
     - 2.0 ns in shift mode
     - holds the request to the readout macro low during scan test, 0 in functional mode
   * - ``scan_in``
     - 39
     - in
     -
     - 2.0 ns in shift mode
     - chain inputs: [4s + c] slice s chain c (s 0..7, c 0..3), [37:32] top ``clk`` chains, [38]
       top ``hclk`` chain
   * - ``scan_out``
     - 39
     - out
     -
     - 2.0 ns in shift mode
     - chain outputs, numbered as ``scan_in``

In shift mode both clocks run at 5.0 ns. The functional ports carry no meaning while ``scan_en`` is
high.

Registers
---------

Registers are 32 bits wide at word offsets of a 12-bit address. Reserved bits read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
     - Reset value
   * - 0x000
     - ID
     - RO
     - [31:8] 0x484143 ("HAC" in ASCII), [7:0] revision
     - 0x48414303
   * - 0x004
     - CTRL
     - RW
     - [0] START (write 1 to start, reads 0), [1] CLEAR, [2] ENABLE, [7:4] FRAME
     - 0x00000000
   * - 0x008
     - DECAY
     - RW
     - [2:0] k, decay by 2^-k a burst, 0 for none
     - 0x00000003
   * - 0x00C
     - OCC_MASS
     - RW
     - [9:0] fresh sum needed for an occlusion reset
     - 0x00000040
   * - 0x010
     - WINDOW
     - RW
     - [15:0] window base, in bins, of histories started in the next burst
     - 0x00000000
   * - 0x014
     - STATUS
     - RO, W1C on [4:2]
     - [0] BUSY, [1] CORE_RESET, [2] CADENCE, [3] NOSHIFT, [4] BUSERR, [15:8] FRAME_COUNT
     - sticky bits 0 and FRAME_COUNT 0 until the core's first status report. BUSY is kept and
       CORE_RESET follows the core.
   * - 0x018
     - CONF_MIN
     - RW
     - [9:0] fresh counts needed in the window around the predicted bin for a burst to raise a
       pixel's confidence, 0 acting as 1
     - 0x00000007

ID[7:0] is the revision of the block. It reads 0x01 in releases 1.0 and 1.1, 0x02 in releases 1.2
and 1.3, and 0x03 in release 1.4. Release 1.2 changed the confidence rule so that a pixel with peak
count 0 has confidence 0.

The revision names the function, and release 1.3 leaves the function unchanged. Release 1.4
changes it again: confidence counts the bursts whose own fresh counts show the echo at the predicted
bin, with the threshold in CONF_MIN (specification, section "Peak, confidence and metadata"), so ID
reads 0x48414303. CONF_MIN is new in release 1.4, and its offset 0x018 got an ERROR response before.

.. list-table::
   :header-rows: 1

   * - Releases
     - ID
     - Confidence rule
   * - 1.0, 1.1
     - 0x48414301
     - peak on track
   * - 1.2, 1.3
     - 0x48414302
     - peak on track and peak count at least 1
   * - 1.4
     - 0x48414303
     - peak on track and this burst's window sum at least max(CONF_MIN, 1)

A part of either speed grade, 1.125 GHz or 1.2 GHz, reads the same ID, and its registers, ports and
cycle behaviour are the same. The grade cannot be read from ID or from any other register, because
it is chosen when the part is tested.

STATUS fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - BUSY
     - 1 from the accepted START write until the core reports the end of that burst, 0 while
       CORE_RESET is 1. ``hresetn`` does not change it.
   * - CORE_RESET
     - 1 from the ``hclk`` cycle in which the core's reset is seen until the core's first status
       report after the release has been acknowledged, so it reads 1 after every core reset
   * - CADENCE
     - sticky, set when a slice dropped an SRAM read because of a bank collision
   * - NOSHIFT
     - sticky, set when a burst ran with zero shifts because no complete table named its frame
   * - BUSERR
     - sticky, set when an AHB transfer got an ERROR response
   * - FRAME_COUNT
     - bursts completed since the core reset, modulo 256

STATUS delay
~~~~~~~~~~~~

STATUS follows the core through the status handshake, so it lags the core. BUSY, FRAME_COUNT,
NOSHIFT and CADENCE show a change in the core within 32.0 ns at 1.125 GHz (31.5 ns at 1.2 GHz).
CORE_RESET reads 1 within 6.0 ns of the core's reset edge and reads 0 within 29.1 ns (28.2 ns at
1.2 GHz) of the core's release, the first ``clk`` edge at which its synchronized reset has ended. The
specification derives these bounds (Configuration and status crossing).

A burst
-------

The host writes DECAY, OCC_MASS, WINDOW and CONF_MIN as needed, then CTRL with ENABLE = 1, START = 1, the frame
number in FRAME and, for the first burst after power-up or a core reset, CLEAR = 1. CLEAR stays set
until the host writes it to 0, and applies to every burst started while it is set.

The START is accepted when BUSY = 0, CORE_RESET = 0 and ENABLE is 1 after this write. BUSY is 1 from
the cycle the write is accepted, so a STATUS read in the very next transfer returns BUSY = 1. The
burst uses the register values as they stood when the START write was accepted, the write's own CLEAR
and FRAME included. Writes accepted later apply from the next START.

The depth words then come out in group order, one a cycle while ``depth_ready`` is high. The first
carries ``depth_first``, and word g (counting that one as 0) holds the pixels of row g[8:3], columns
8s + g[2:0] for lanes s = 0 to 7. With the FIFO empty, the first word is offered 15 cycles after group
0's request and 12 cycles after the macro delivered it. The delay from an accepted START to group 0's
request is not specified. It is longer while earlier configuration writes are still crossing.

BUSY falls and FRAME_COUNT advances within the status delay (`STATUS delay`_) after group 511 reaches
T1. The last word leaves HACC 11 cycles after that, so with ``depth_ready`` high BUSY usually reads 0
only after the last words have left, but it can read 0 earlier. The host can start the next burst
then, and its words follow the previous burst's in order.

The motion estimator sends the table for frame F as eight beats on the shift port, in any order. The
table is used if its last beat is accepted at least 3 edges before T1 captures group 0 of the burst
with FRAME = F. With the FIFO empty, that is at least 14 cycles before that burst's ``depth_first``
word is offered.

Handshakes
----------

Depth port
~~~~~~~~~~

``depth_valid``, ``depth_data`` and ``depth_first`` come from registers. A word is transferred at a
rising edge of ``clk`` at which ``depth_valid`` and ``depth_ready`` are both high. While
``depth_valid`` is high and ``depth_ready`` low, the word and its ``depth_first`` are held unchanged.
``depth_ready`` may be raised or dropped in any cycle, and HACC's outputs never depend on it within
the cycle. ``depth_first`` is high only together with ``depth_valid``, on the word of group 0 and no other.

Shift port
~~~~~~~~~~

``shift_ready`` comes from a register and never depends on ``shift_valid`` within the cycle. A beat
is taken at a rising edge of ``clk`` at which both are high, and ``shift_data`` is sampled only then,
so the estimator may change ``shift_data`` or drop ``shift_valid`` in any other cycle. ``shift_ready``
is low while a complete table waits for its frame, and while the core is in reset. A beat whose frame
is not ahead of the last switched frame (see `Shift table`_) is taken and discarded.

AHB-Lite port
~~~~~~~~~~~~~

The slave answers every legal transfer with OKAY. A transfer is a cycle with ``hsel``, ``hready`` and
``htrans`` = NONSEQ or SEQ. Its address phase is sampled at the end of that cycle, together with
``hresetn``, and its data phase follows. Transfers get no wait states, except one whose address phase
lies in the first ``hclk`` cycle after ``hresetn`` rises, which gets one (`Resets`_). IDLE and BUSY
cycles get OKAY with no effect. Read data appear in the data phase. A read returns the registers as
every earlier transfer left them, STATUS.BUSERR included. An ERROR takes two cycles. In the first
``hreadyout`` = 0 and ``hresp`` = 1, and in the second ``hreadyout`` = 1 and ``hresp`` = 1.

Where requests meet
-------------------

Control and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - START while BUSY = 1
     - Ignored. The write's other fields (CLEAR, ENABLE, FRAME) are stored and apply from the next
       accepted START. The running burst is unaffected. The response is OKAY.
   * - START while ENABLE = 0 (after the write)
     - Ignored. BUSY stays 0 and no burst runs. OKAY.
   * - START while CORE_RESET = 1
     - Ignored. BUSY stays 0. OKAY.
   * - START accepted before CORE_RESET reads 1, when the core reset takes effect before the START
       has reached the sequencer
     - The START is withdrawn. BUSY falls when CORE_RESET reads 1, and no burst follows the release.
       The configuration reload after the release still happens.
   * - START accepted before ``hresetn`` falls (the reset then takes effect two or more ``hclk``
       edges after the acceptance)
     - The burst runs with the snapshot of its own write. BUSY stays 1 through the reset until the
       core reports the end of that burst.
   * - CTRL write with START whose address phase is sampled while ``hresetn`` is low, which includes
       one whose data phase ends at the edge where ``hresetn`` takes effect
     - Ignored, like every transfer during the reset. BUSY is not changed and no burst starts.
   * - START in the same ``hclk`` cycle as the core's end-of-burst report
     - The order is free, so the START is accepted or ignored. The next STATUS read tells which (BUSY =
       1 if accepted).
   * - Configuration write while BUSY = 1
     - Stored. The running burst keeps its snapshot, and the next START uses the new value.
   * - Configuration write, then START in the next transfer
     - The burst uses the new value.
   * - CLEAR set at START
     - Every pixel takes the reset path. Every record of the burst has the reset flag set,
       confidence 0 and depth bin WINDOW + peak index.
   * - WINDOW changed between bursts
     - In the first burst whose WINDOW differs from the stored window base (normally the previous
       burst's WINDOW) every pixel takes the reset path, with the reset flag set and the depth bin
       taken from the new WINDOW. Later bursts merge again.
   * - Read and write of one SRAM bank on the same edge
     - The write wins and the read is dropped. That pixel's record has the reset flag set, and
       STATUS.CADENCE is set. This happens only if the macro returns beats with an odd gap shorter
       than 7 cycles.
   * - Write to STATUS
     - Each 1 written to bits [4:2] clears that sticky bit. BUSY, CORE_RESET and FRAME_COUNT ignore
       the write. OKAY.
   * - Sticky bit set by an event in the cycle it is cleared
     - The set wins and the bit reads 1.

Shift table
~~~~~~~~~~~

When group 0 of a burst with frame F reaches T1, the table is switched, and at the second edge after
that a switch event with F reaches the shift port. F is then the last switched frame until the next
switch event. A frame is ahead of F when (frame - F) mod 16 is 1 to 7, so with F = 5 the frames 6 to
12 are ahead and 13 to 15 and 0 to 5 are not. At the switch event the waiting or partial table is
dropped unless its frame is ahead of F.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Beat with a frame number other than the shadow's
     - The shadow restarts and holds only this beat.
   * - Beat repeating a beat index of the same frame
     - It overwrites that beat's eight shifts.
   * - Beat offered while a complete table waits
     - Not taken (``shift_ready`` is low). Once the switch event of a later burst has dropped the
       waiting table, ``shift_ready`` rises at the second edge after T1 captured that group 0.
   * - Beat offered at the edge where T1 captures group 0, or at one of the two edges before
     - If the shadow was complete, ``shift_ready`` was low and no beat is taken. If it was not
       complete, the beat is stored but is too late for the decision, so this burst runs with zero
       shifts even if the beat completes the table. A table for this burst's frame is then dropped
       at the switch event.
   * - Table incomplete when group 0 arrives
     - The burst runs with zero shifts and NOSHIFT is set. At the switch event the partial table is
       dropped unless its frame is ahead of the burst's, in which case it stays and keeps filling.
   * - Complete table for frame F' at a burst with frame F
     - Used if F' = F and it was complete 3 edges before T1 captured group 0. Kept waiting if F' is
       ahead of F. Otherwise dropped at the switch event, also when F' = F and the table completed
       too late. When it is not used, NOSHIFT is set.
   * - Beat whose frame is not ahead of the last switched frame
     - Taken (``shift_ready`` high) and discarded, from the switch event until the next one.
   * - Beat after a core reset, before the first switch event has reached the shift port
     - Taken (``shift_ready`` high) and discarded, whatever its frame. The first burst after the
       reset runs with zero shifts and NOSHIFT is set. The port does not show when the event has
       passed. A table whose first beat is offered after the first burst's ``depth_first`` word is
       taken whole.
   * - Beat taken at the first edge after T1 captures group 0 (edge c + 1)
     - Judged against the previous last switched frame (discarded after a core reset, see above). If
       stored, it is part of the shadow that the switch event at c + 2 keeps or drops.
   * - Beat taken at the edge of the switch event (edge c + 2)
     - Judged against F, the new last switched frame. It is discarded unless its frame is ahead of F.
       If it is ahead and the shadow is dropped at the same edge, the shadow restarts with this beat
       alone. A complete shadow dropped at c + 2 takes no beat at that edge, because
       ``shift_ready`` was low, and ``shift_ready`` is high from that edge on.
   * - Table for frame F completed after the deadline of burst F
     - Burst F runs with zero shifts. The table is dropped at burst F's switch event and
       ``shift_ready`` rises, so the table for F + 1 can be taken and is used by burst F + 1.

Back-pressure
~~~~~~~~~~~~~

``depth_ready`` may be low at any word, the first and the last of a burst included. The word is held
with its ``depth_first``, later words queue behind it, and the sequencer stops requesting when the
FIFO's free entries no longer cover the records in flight. No record is lost, repeated or reordered.
With ``depth_ready`` held high a burst merges in 512 cycles, and every cycle of back-pressure can
lengthen it.

AHB errors
~~~~~~~~~~

An ERROR response is given to a transfer to an unmapped offset (0x01C and above), with ``hsize`` other
than word, with ``haddr[1:0]`` not 0, or writing to ID. The transfer has no effect, read data carry no
meaning, and STATUS.BUSERR is set. When several causes hold, the outcome is the same.

Resets
~~~~~~

Each reset passes through a two-flop synchronizer in its own clock and takes effect at the third
rising edge of that clock after the pin changes (the fourth if the pin changes within the first
flop's setup window). The AHB-Lite slave also samples ``hresetn`` with each address phase, so it
ignores a transfer sampled while the pin is low and serves every transfer sampled after the pin has
risen, with a wait state where its registers are still in reset. ``rst_n`` must be held low for at least 8 ``clk`` periods (7.1 ns at
1.125 GHz, 6.7 ns at 1.2 GHz, so 7.1 ns serves both grades), and ``hresetn`` for at least two
``hclk`` periods (4.0 ns).

From power-up until the third rising edge of ``clk`` with ``rst_n`` low, ``depth_valid``,
``depth_first`` and ``shift_ready`` are undefined, and so is ``burst_req``, the request to the readout
macro inside HACC. From that edge on they are low until the reset ends.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_n`` falls during a burst
     - At the reset edge ``depth_valid``, ``shift_ready`` and the macro request fall, and nothing is
       transferred while the reset lasts. A depth word or shift beat whose handshake completes at or
       before the reset edge counts as transferred at the port. Every record still inside HACC is
       lost, and every shift beat taken, also at the reset edge, is lost with the table. Within the
       status delay STATUS.CORE_RESET reads 1, BUSY and FRAME_COUNT read 0, and CADENCE and NOSHIFT
       are cleared. BUSERR is kept.
   * - ``rst_n`` falls during a shift table
     - The shadow and the active table are emptied. The estimator must send all eight beats again.
   * - ``rst_n`` low for fewer than 8 ``clk`` periods
     - Outside the reset's specification. The pulse is either missed or taken as a reset, in which
       case ``shift_ready`` falls for at least one edge, CORE_RESET reads 1 for at least one ``hclk``
       cycle, BUSY falls and a START in flight is withdrawn. A START accepted after CORE_RESET falls,
       with CLEAR, runs normally.
   * - START whose data phase ends at the ``hclk`` edge where CORE_RESET rises
     - Withdrawn (the clear wins). A STATUS read in the next transfer gives BUSY = 0 and
       CORE_RESET = 1, and no burst runs for this START.
   * - AHB access while the core is in reset
     - Served normally. Configuration writes are stored and reach the core when the reset ends.
       START is ignored.
   * - First cycles after ``rst_n`` rises
     - ``shift_ready`` rises from the third edge after the pin, so a beat offered earlier waits and
       is taken at the fourth edge at the earliest. ``depth_valid`` stays low until a burst runs.
       CORE_RESET reads 1 until the status delay after the release, and a START written meanwhile
       is ignored.
   * - First burst after a core reset
     - Must use CLEAR, because the histories are not usable. It starts at group 0 with
       ``depth_first`` on its first word. Beats that the macro returns for requests made before the
       reset are dropped.
   * - Transfer while ``hresetn`` is low
     - A master starts no transfer while ``hresetn`` is low, because AHB-Lite resets every bus element
       with it. A transfer whose address phase is sampled while the pin is low is ignored. From the
       first ``hclk`` edge at which the pin is sampled low ``hreadyout`` is 1, and ``hresp`` is OKAY
       once an ERROR already begun has ended with its second cycle.
   * - Transfer in the first two ``hclk`` cycles after ``hresetn`` rises
     - Served with its effect. The registers are in reset until the second edge after the rise, so
       a transfer whose address phase is in the first cycle gets one wait state (``hreadyout`` = 0,
       ``hresp`` = OKAY) and ends in the third cycle, and the next transfer's address phase lasts two
       cycles. A transfer whose address phase is in the second cycle ends in the third without wait
       states. An erroring transfer gets its ERROR after the wait state and sets BUSERR.
   * - First transfer served after ``hresetn``
     - The first whose address phase follows the rise of the pin. Registers read their reset values,
       except BUSY, which reads 1 while a burst started before the reset runs or an accepted START is
       on its way, and 0 otherwise. A START written while BUSY reads 0 is accepted, and its burst
       runs with the reset values and the write's own CLEAR and FRAME. A START written while BUSY
       reads 1 is ignored.
   * - ``hresetn`` during a burst
     - The core keeps running and every record comes out as without the reset. BUSY reads 1 until
       that burst ends. FRAME_COUNT reads 0 until the core's first status report after the reset and
       the core's count from then on. The next START uses the reset values unless the host writes the
       registers again.
   * - ``hresetn`` held low for longer than a burst that an accepted START runs
     - Status reports are still taken while ``hresetn`` is low, so BUSY falls when the burst ends, and a
       START is accepted in the first transfer served after the release.
   * - Core reset while a report with a NOSHIFT or CADENCE event is crossing
     - The event is discarded. NOSHIFT, CADENCE and FRAME_COUNT read 0 while CORE_RESET reads 1 and
       after it falls, until a later event or report.
   * - ``hresetn`` while the core is idle
     - BUSY stays 0, and a START is accepted in the first transfer served.
