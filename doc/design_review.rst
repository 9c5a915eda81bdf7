HACC design review
==================

The plan was reviewed before any design work, by reading it against the requirements alone. The
review worked concrete cases through it (ordinary operation, limits, errors and mode changes, and the
budgets) and reported only faults that it could show with a failing case. Rows R1 to R11 come from
that review. A second review of the corrected plan, again by reading with nothing run, gave rows S1
to S6, and the specification now follows them.

Each row names the bench run or flow run that covers it. Bench runs are selected by name on the
testbench, and a run can chain several parts with a core reset between them (workload, backpressure,
core_reset+core_reset_short+stale_ack, ahb_reset+long_hresetn, shift_table+frame_advance+stale_table,
clear_window+echo, cadence+report_reset, ahb, decay+confidence, confidence_window,
reset_edges+start_reset_edge, late_table+switch_edges+table_after_reset). A slice bench
(``make slice-bench``) drives one slice with its settings drawn per beat. Every part also runs alone under its own name. Whether a
run passes is kept in the results table of the repository's README.

.. list-table::
   :header-rows: 1
   :widths: 5 18 27 8 27 15

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The history was written back before the peak was known.
     - W was written at e9 but the peak and confidence only exist at e10. A static echo at bin 12 was
       compared with a stored last peak of 0 in every burst, and confidence never rose.
     - serious
     - Write W at e11 (D = 7, still odd) with the e10 peak and confidence. Latency becomes 12 cycles.
     - workload
   * - R2
     - CLEAR and the dropped-read fallback kept window base 0.
     - With WINDOW = 320, the first burst after power-up reported depth bin 12 instead of 332, and a
       static scene never recovered.
     - serious
     - CLEAR and a dropped read take the reset path, with the window base from WINDOW and the reset
       flag set.
     - clear_window
   * - R3
     - The decay formula was wrong at both ends.
     - At k = 0, h - (h >> 0) = 0 discarded the history (h = 600, f = 20 gave 20, not 620). Truncating
       decay at k = 3 left a history stuck at 7.
     - serious
     - k = 0 disables decay, and the decrement of k = 1 to 7 no longer truncates (see S1 for its
       final form).
     - decay
   * - R4
     - Shift table beats had no index or frame identity.
     - A table finishing two cycles late put every later burst one frame behind. A core reset after
       beat 3 rotated every later table by four block rows. Neither was flagged.
     - serious
     - Each beat carries its index and a 4-bit frame number. A new frame number restarts the shadow.
       A table becomes active only for its own frame, at the return of group 0. Otherwise the burst
       runs with zero shifts and NOSHIFT is set.
     - shift_table, core_reset
   * - R5
     - An AHB reset in mid-burst changed the running burst's configuration.
     - The reload after ``hresetn`` dropped CLEAR at group 140 of the first burst, so 8 x 371 records
       came from undefined SRAM contents.
     - serious
     - The core takes a snapshot of its configuration at START and keeps it for the whole burst.
     - ahb_reset
   * - R6
     - A handshake could complete as the core reset began.
     - ``shift_ready`` stayed high until the edge after ``rst_n`` fell, so a beat was taken and lost.
     - serious
     - The plan gated ``depth_valid``, ``shift_ready`` and ``burst_req`` with the asynchronously
       asserted reset. S5 replaces this gating (see below).
     - core_reset
   * - R7
     - The bump plan could not meet the IR budget.
     - VDD and VSS alternating on a 50 µm grid gave each rail one point per 5,000 µm², about 2.1% on
       VSS from the SRAMs and macro alone, and 5 to 7% at the macro's pins.
     - serious
     - Each rail's points at most 50 µm apart, modelled as pad-sized sources, with a denser VDD/VSS
       field beside the VDDA points over the macro. The grid is fixed only after an early IR run.
     - early IR on the placed top
   * - R8
     - Back-pressure broke the 512-cycle merge.
     - One cycle of ``depth_ready`` low stopped the sequencer for a pair, giving 514 cycles.
     - serious
     - The FIFO covers the credit round trip plus one pair (20 entries). The 512-cycle merge is
       required with ``depth_ready`` high, and back-pressure lengthens the burst without losing,
       repeating or reordering records.
     - workload, backpressure
   * - R9
     - Beats orphaned by a short core reset were accepted.
     - Group 300 returned after a reset and was taken as group 0, and the credit count went below
       zero.
     - minor
     - A returned beat is accepted only while requests are outstanding.
     - core_reset
   * - R10
     - The top's planned cell count is too low.
     - T1, T2, the FIFO and the shift table alone hold about 11,000 flops against a plan of 15,000
       cells.
     - minor
     - The first synthesis counts the cells and the sizes are derived again. Nothing is padded or cut.
     - first synthesis
   * - R11
     - Back-to-back bursts could break the bank schedule or the table switch.
     - An odd gap at the burst boundary made group 511's write meet group 3's read. The table could
       switch under the last groups of the previous burst.
     - minor
     - The even-gap rule holds across bursts, and the table switches at the return of group 0.
     - cadence, shift_table
   * - S1
     - Rounding the decay up stops weak echoes from accumulating.
     - At k = 3 with one count a burst in bin 20, the decrement (1 + 7) >> 3 = 1 erases it every burst,
       so the bin stays at 1. A single noise count in bin 3 then ties and wins the peak. At k = 7 the
       bin also stays at 1 where about 128 is right.
     - serious
     - The constant 2^k - 1 is replaced by the low k bits of the burst counter, so the average
       decrement is exactly h / 2^k. The bin settles at 8 for k = 3.
     - decay
   * - S2
     - After a core reset in mid-burst the depth stream stays misaligned.
     - The engine took 100 of 512 words, the rest never came, and the next burst started at group 0,
       which the engine, counting words, stored as group 100 from then on.
     - serious
     - ``depth_first`` marks the word with group 0's records, and the engine restarts its count on it.
     - core_reset
   * - S3
     - A core reset separates HACC's frame numbers from the motion estimator's.
     - Comparing modulo 16 drops every later table, and a plain comparison applies each table 12
       frames late.
     - serious
     - A 4-bit FRAME is written in CTRL with START, and tables are matched against it.
     - core_reset, shift_table
   * - S4
     - Changing WINDOW merges fresh counts into a history with another base.
     - With a stored base of 1000 and WINDOW 1016, an echo at 1020 is reported as 1004, 0.3 m off, and
       the error persists.
     - serious
     - A pixel takes the reset path whenever its stored base differs from the burst's WINDOW.
     - clear_window
   * - S5
     - Asynchronous reset gating breaks the macro's input setup.
     - ``rst_n`` falling 500 ps after an edge drops ``burst_req`` less than 389 ps before the next
       capture edge, inside the 580 ps setup. The macro has no reset and can capture a metastable
       request.
     - serious
     - Reset is synchronized for assertion as well as release. State clears, and ``burst_req``,
       ``depth_valid`` and ``shift_ready`` fall from registers, on one clock edge.
     - core_reset, placed timing
   * - S6
     - STATUS.BUSY still reads 0 right after START.
     - START crosses to ``clk`` and BUSY crosses back, about 6 ns. The host reads BUSY = 0, believes
       the burst is done, and its next START is ignored.
     - serious
     - BUSY is set in ``hclk`` when the START write is accepted and cleared only by the core's
       end-of-burst report or a core reset.
     - ahb
   * - S7
     - Control paths crossed the die in one cycle.
     - The first placed top put the sequencer, T1 capture and table switch beside the macro and the
       depth FIFO, shift port and bridge on the south edge, 950 um apart. The pop credits, START and
       the group-0 table switch crossed in one cycle and missed 888.9 ps by up to 340 ps.
     - serious
     - The north group, the south group and one register stage mid-spine (``u_mid_control``) that
       carries START and its settings, the pop credits and a copy of the complete shadow table north,
       and busy, frame count, NOSHIFT and the table release south. The FIFO grows to 20 entries and the
       last table beat is due three edges before T1 captures group 0.
     - every bench run; placed and routed timing of the top
   * - S8
     - The reset bypass made the reset pin a data input.
     - Synthesis merged the test-mode bypass mux of the reset synchronizer into an OA222, so case
       analysis on ``test_mode`` no longer blocked ``rst_n`` and the pin was timed into core registers
       (360 ps short at the first placement).
     - minor
     - No bypass: the synchronizer flops are scan flops and scan controls the resets through the
       chains. ``test_mode`` holds the macro request low instead.
     - X check; placed timing of the top
   * - S9
     - A core reset of the old minimum width (two periods) let a slice record into the FIFO after the
       release.
     - The top was in reset for two edges and the slices clear two edges later, so a record from slice
       edge 4 met a spine already out of reset and ``depth_valid`` offered a word of the killed burst.
     - serious
     - ``rst_n`` must be held low for at least 8 ``clk`` periods. The record spine also drops the
       slices' records until their reset registers are released.
     - reset_edges (8-period pulse in mid-burst and idle)
   * - S10
     - A short core reset could pass unseen by the ``hclk`` side.
     - A 1.78 ns pulse fell between two ``hclk`` edges, so CORE_RESET never read 1, BUSY stayed 1 and
       the configuration copy was not reloaded.
     - serious
     - The 8-period minimum, and CORE_RESET held until the core's first report after the release has
       been acknowledged, so it reads 1 after every core reset.
     - reset_edges
   * - S11
     - One late shift table closed the shift port for every later frame.
     - Table 5 completed after burst 5's deadline and waited with ``shift_ready`` low until burst 6
       dropped it, so table 6 was late for burst 6, and so on. Every burst from 5 on ran with zero
       shifts.
     - serious
     - Every group 0 sends a switch event with its frame south. The shadow drops a table that is not
       ahead of that frame and discards later beats that are not ahead.
     - late_table, shift_table
   * - S12
     - ``hresetn`` just after an accepted START lost it or cleared BUSY early.
     - With the reset taking effect one ``hclk`` edge after the acceptance, the START was lost. In other
       cases an idle report sampled before the START reached the sequencer cleared BUSY while the burst
       ran, and the next START was dropped.
     - serious
     - ``hresetn`` clears neither BUSY nor an accepted START's crossing, a START at the reset edge is
       ignored, and BUSY falls only on an idle report that follows a busy one. Status is reported
       continuously.
     - reset_edges (``hresetn`` 1, 2 and 3 edges after START)
   * - S13
     - A START held by the ``hclk`` side across a core reset ran after the release.
     - A START accepted before CORE_RESET read 1 waited for its acknowledge and ran after the release
       with BUSY at 0 and the old CLEAR. The host's own CLEAR burst was then ignored.
     - serious
     - While CORE_RESET reads 1 the ``hclk`` side withdraws a waiting START, and the core's acknowledge
       leaves reset set, so it takes no request until it has seen the request low.
     - reset_edges (START in each ``hclk`` cycle around a long reset)
   * - S14
     - The place, budget and exit sequence of the ``test_mode`` gate were unstated.
     - A gate ahead of the request register would let scan shift toggle ``burst_req`` at the macro.
     - minor
     - The gate is an AND after the register, within the request's budget, with ``test_mode`` at 0 by
       case analysis in the functional mode. The integration notes give the exit sequence.
     - placed and routed timing of the top, X check
   * - S15
     - The outputs between power-up and the first reset edge were unstated.
     - The macro could see random requests for up to three edges at power-up.
     - minor
     - The interface states that these outputs are undefined until the third ``clk`` edge with ``rst_n``
       low, and the integration notes ask neighbours to hold their side in reset until then.
     - none (a statement of the interface)
   * - S16
     - The credit round-trip table labelled its 12-edge row wrongly.
     - The row "T1 to the FIFO head" started at the macro's launch, which invited a count of 19 edges
       and a FIFO of 21 entries.
     - minor
     - The row is now "macro launch to the FIFO head". The 18-edge total and the 20 entries stand.
     - backpressure, workload
   * - S17
     - The specification did not keep the busy-report flag through ``hresetn``.
     - With ``hresetn`` between a burst's last busy report and its first idle report, a cleared flag
       would hold BUSY at 1 for good and every later START would be ignored.
     - serious
     - The RTL already keeps the flag (only the core reset clears it), and the specification now says
       so.
     - reset_edges (``hresetn`` after START)
   * - S18
     - A table sent again after a core reset can be applied to a later burst of the same frame number.
     - The host restarts at FRAME 0 after a core reset while the estimator resends table 5. Every beat
       is kept until the first switch event, so table 5 waits ahead through bursts 0 to 4, closing the
       shift port, and is applied to the new burst 5 without NOSHIFT.
     - serious
     - Fixed in the RTL after the freeze (commit 661ed34): the shadow discards every beat until the
       first switch event after a core reset, power-up included. The first burst after a reset must
       use CLEAR, so it loses nothing. The integration notes ask the estimator to start again with the
       second burst's table.
     - stale_table (fails on the old RTL: tables 1 to 4 never taken), switch_edges (a beat at c + 1
       of the first burst)
   * - S19
     - How the core side of the two handshakes leaves reset was unstated.
     - With cleared synchronizers and a sender that starts ready, a stale acknowledge sets the alive
       flag and a withdrawn START is taken after an 8-period reset. In the RTL the synchronizers are
       not cleared, so the withdrawn START stays untaken, but a stale status acknowledge at the release
       still sets the alive flag at once.
     - serious
     - Fixed in the RTL after the freeze (commit 661ed34): the status sender counts only the
       acknowledge of a report it sent after the release, and waits for a stale one to fall. The
       specification states it and what a pulse below the minimum does.
     - core_reset_short (fails on the old RTL: no CORE_RESET = 1 after a one-period pulse, BUSY
       stuck at 1)
   * - S20
     - No rule says how FRAME must advance.
     - From FRAME 14 to 6, or 14 to 14, the table is not ahead and is discarded, and a waiting table for
       a skipped frame costs the next burst its shifts.
     - minor
     - Settled in the integration notes: FRAME advances by 1 to 7 modulo 16, and the estimator sends
       only the announced frame's table. The interface gives the outcome otherwise.
     - frame_advance (14 to 6 and 14 to 14 run with NOSHIFT)
   * - S21
     - Beats one and two edges after T1 captures group 0 are missing from the interface.
     - A beat at the edge of the switch event could be read as completing a stale table, which would
       close the shift port.
     - minor
     - Settled: the interface has rows for beats at c + 1 (judged against the previous frame) and
       c + 2 (judged against the new frame).
     - switch_edges, late_table
   * - S22
     - The specification and the interface word a handshake at the core reset edge differently.
     - A shift beat taken at the edge where the shadow clears counts as transferred in the interface,
       while the specification calls it taken by logic not yet in reset.
     - minor
     - Settled: both now say that such a beat counts as transferred at the port and is lost with
       the table.
     - core_reset (reading only for the wording)
   * - S23
     - A START at the edge where CORE_RESET rises has no stated outcome.
     - Depending on which wins, the next STATUS read shows BUSY = 1 with CORE_RESET = 1, against the
       BUSY row.
     - minor
     - Settled: the clear wins and the START is withdrawn, in the specification and the interface.
     - start_reset_edge (START swept from 3 hclk edges before to 3 after the rise)
   * - S24
     - The core's configuration copy and the START's own snapshot overlap.
     - A START kept through ``hresetn`` and the reload after it have no stated order, so a reading in
       which the START uses the core copy runs the burst with the reset DECAY.
     - minor
     - Settled in the specification: every START carries its own snapshot, and the core copy is read
       only at the START's edge, so a reload between STARTs changes no burst. The copy is kept as the
       register that takes the snapshot.
     - reset_edges (``hresetn`` after START)
   * - S25
     - No port shows when the discard after a core reset ends.
     - The estimator sends table 1 right after the first burst's START. Beats 0 to 3 come before the
       first switch event and are discarded, beats 4 to 7 are kept, and burst 2 runs without shifts
       although every beat was accepted. A table from before the reset offered after the event is
       ahead of frame 0 and waits for burst 4.
     - serious
     - Settled in the specification and the integration notes: the estimator starts the second
       burst's table once the first burst's ``depth_first`` word is offered, 9 edges or more after the
       event, and sends nothing from before the reset. The claim that a stale table cannot wait now
       covers only beats offered before the event.
     - table_after_reset
   * - S26
     - An acknowledge still inside the core's synchronizer at a one-period reset set the alive flag.
     - hclk raises the acknowledge just before edge R, the core is reset for one period at R, sends
       a report at R + 1 on the synchronizer's stale 0, and counts the 1 that arrives at R + 2. The
       alive flag is low for under one ``hclk`` period, CORE_RESET can read 0 throughout, and a START
       crossing at R is lost while BUSY stays 1 for good.
     - serious
     - Fixed in the RTL (commit 87f8a06): the first report after a reset waits until the acknowledge
       has been low for 12 ``clk`` edges, longer than an acknowledge can take to arrive.
     - stale_ack (fails on the RTL of 661ed34)
   * - S27
     - A report crossing at the core reset had no stated outcome.
     - A burst without a table raises NOSHIFT at group 0, the report carrying it is raised at c + 2
       and the core reset comes at c + 3. Under one rule NOSHIFT reads 1 after the reset, under the
       other 0.
     - serious
     - Settled in the specification: a report taken while CORE_RESET reads 1 is discarded, and the
       clear wins. The RTL already did so.
     - report_reset
   * - S28
     - A burst that ran wholly inside a long ``hresetn`` left BUSY at 1.
     - START, then ``hresetn`` for 1 µs. The receiver's acknowledge was held in reset, so only the
       report pending at the reset was taken, which said idle. The busy report never came, and after
       the release every report said idle, so BUSY never fell and every later START was ignored.
     - serious
     - Fixed in the RTL (commit 87f8a06): the status receiver's acknowledge runs through
       ``hresetn``, like BUSY, and the specification says which parts of the ``hclk`` side do.
     - long_hresetn (fails on the RTL of 661ed34)
   * - S29
     - The readout macro's contract accepted a minimum clock-to-output of 50 ps.
     - The top's hold into T1 was closed against the stand-in's 301 ps at FF. A macro at 60 ps passed
       every item and could need up to 241 ps more hold delay on 2,049 paths.
     - serious
     - Fixed in the contract and the acceptance script: the floor at each corner is the stand-in's own
       minimum, and a faster macro needs the top's hold closed again.
     - R011 (a copy at 60 ps fails CLK-Q-MIN)
   * - S30
     - The macro procedure asked to lower the locked macro power figure.
     - The limits are locked, the figure serves every macro net, and the delivered Liberty's power
       would count twice.
     - serious
     - Fixed in the procedure: the limits stay, sign-off reads the delivered Liberty with its power
       removed (``scripts/strip_liberty_power.py``), and the own macro IR check judges each net.
     - R011
   * - S31
     - Minor points of the macro contract and procedure.
     - The Verilog stub was not compared (a ``[0:2047]`` range would reverse the lanes). Steps 3 and 4
       could land apart. Step 4 left out ``MACRO_VIEWS``. A delivered bench model had no place. No
       item covered the two-cycle, in-order return. FACE read as if M7 crossed the macro.
     - minor
     - Fixed: a STUB item, a LATENCY item checked by hand, one commit for both steps, the command
       written out, the model kept in ``tests/fixtures``, and the strap gaps' bounds.
     - R011
   * - S32
     - The wording of a START at the CORE_RESET edge.
     - "The next STATUS read gives CORE_RESET = 1" holds only while CORE_RESET is still 1.
     - minor
     - Fixed: "a STATUS read in the next transfer".
     - start_reset_edge
   * - S33
     - The core's configuration reloads change nothing at a port.
     - Every START carries its own snapshot and the copy is read only at the START, so a reload after
       a write or a reset is never seen.
     - minor
     - None. The copy is the register that takes each START's snapshot, and the reloads keep it equal
       to the registers between STARTs. The mutant in the reload's clear survives for this reason.
     - none (no port shows it)
   * - S34
     - An empty pixel gained confidence every burst.
     - A pixel that receives no photon has every new bin at 0, so its peak is bin 0 with count 0. With
       a stored last peak bin of 0 and a block shift of 0 or +1 the rule counted that peak as on track.
       After a CLEAR burst under WINDOW = 320 the pixel gave the records 0x0140_0004, 0x0140_0008 and
       so on, and record confidence 15 with peak count 0 from the 16th burst on, the CLEAR burst
       counted.
     - serious
     - Confidence grows only when the merged peak count is at least 1, and is 0 otherwise, in W and
       in the record. Shipped in release 1.2, with ID[7:0] at 0x02, as an ECO on release 1.1's
       layouts: metal-only at the top, and a placement ECO at the slice (release notes of release
       1.2, section "The slice's patch is a placement ECO").
     - confidence (fails on the RTL of release 1.1, where the empty pixels gain one a burst)
   * - S35
     - The scope of the new rule was unstated.
     - The rule tests the merged peak count, not this burst's photons. At k = 0 a single stray count is
       never removed, and its pixel reaches confidence 15 with peak count 1. At k = 1 to 7 a target that
       has left keeps gaining until its history has decayed to zero.
     - minor
     - Settled in the specification and the integration notes, which state the scope and ask the
       point-cloud engine to weigh confidence with the peak count. A rule on this burst's echo would
       need the fresh counts past e8, a change to the pipeline and not an ECO.
     - confidence (a stray count at k = 0 gives record confidence 15 with peak count 1)
   * - S36
     - The ECO could change the base layout unseen.
     - A frozen start taken before fill is not the layout on the masks, so a frozen check against it
       cannot show that the patch keeps the released base layers, fill included. The route ECO stage
       puts a delay cell ahead of each hold endpoint below its margin, which adds cells that the base
       layers do not have.
     - serious
     - The frozen start is the base's final DEF, with fill and taps. The ECO stage routes only the
       changed nets and adds no delay cell.
     - the sign-off frozen check at both levels, with cells_added 0 at the top and only the patch's
       own cells at the slice (the release 1.2 run record)
   * - S37
     - The top's base could be rebuilt from the patched slice views.
     - The patch writes new slice views, and a make run of the top after it takes them as newer than
       the top's layout. The top's ECO then starts from a rebuilt top, not from the released one.
     - serious
     - The top's base is built against release 1.1's slice views, never the patched ones, and the
       top's ECO starts from that base.
     - the hash of the base's DEF and a make dry run (the release 1.2 run record)
   * - S38
     - The views and the hand-off could come from another layout than the GDS.
     - Views and hand-off written from a database other than the one streamed to GDS describe a
       slice or top that is not the one on the masks, and the top is timed against the wrong slice.
     - serious
     - The views, the hand-off and the GDS are all written from the ECO's final DEF.
     - the netlist written from the final DEF compared with the hand-off's (the release 1.2 run
       record)
   * - S39
     - A tap could be too late for the spare cells, or lie behind the record registers.
     - A tap on a path with little slack cannot be built in time from the spare NAND2, NOR2 and AO
       cells. A gate behind the record registers lies on the record's way to the slice pins and uses
       up the port budget of the record outputs.
     - serious
     - The slack of each tapped path is read before the patch, and nothing is added behind the
       record registers. Where the spare cells are too slow, new cells take sites that filler cells
       held, as at the slice in release 1.2.
     - the path slack read before the patch and the slice port budget table (the release 1.2 run
       record)
   * - S40
     - Release 1.3 takes the confidence rule's zero test from the eight group winners.
     - None found. ``peak_present`` now reads ``|peak_quad_values`` in place of ``|peak_count``. The
       cases worked were an empty pixel, a single count at bin 0, saturated bins, B = 8 to 10, ties
       inside a group and between groups, and a stray count at k = 0. The argmax gives exactly one
       winner, the lowest index on ties, so a group winner is the largest count of its group and is
       0 only when the whole group is. The peak count is the largest of the winners, so it is 0
       exactly when all eight are. Both tests read registers of the same stage, and the confidence
       keeps its cycle.
     - minor
     - None needed. A proof over every bin value at B = 8, 9 and 10, and over every set of eight
       winners, found no input for which the two tests differ. The same proof fails on an argmax
       that gives no winner on a tie.
     - workload, decay+confidence (both pass on the release 1.3 RTL and fail when the test reads
       group 0 alone)
   * - S41
     - Release 1.3 opens T1's nine clock gates while requests are outstanding.
     - None found at a port. The gates now take ``|outstanding`` in place of ``readout_valid``. The
       cases worked were core resets of 1 to 3 and of 8 to 20 periods in mid-burst, with beats
       returning while ``outstanding`` is 0 and in the first cycles after the release, back-pressure
       pauses with requests outstanding, the first burst after a reset, CLEAR bursts, group 511,
       back-to-back bursts, ``hresetn`` in mid-burst, and scan shift and capture in test mode. A
       beat is accepted only while ``outstanding`` is not 0, so T1 still loads at every accepted
       beat. T2 takes T1 only when ``t1_valid`` is 1, and the one other reader of T1,
       ``last_return``, is gated by ``t1_valid`` too. T1 now also loads the idle macro's data, which
       is X in both macro models, and nothing past T1 sees it. In scan capture T1 takes the macro's
       outputs wherever a pattern loads a count other than 0, so only T1's own flops unload
       differently.
     - minor
     - None needed. A proof on T1 and T2 of both releases, with the macro's pins free and
       ``scan_en`` at 0, keeps T2, ``accept``, ``return_group`` and ``last_return`` equal from any
       common start. Release 1.3's layout is stitched and its patterns made afresh, and release
       1.2's capture already hung on ``readout_valid``, which is also a macro output. T1 takes up to
       two more clock pulses at each pause in the requests.
     - workload, backpressure, core_reset+core_reset_short+stale_ack and the X check (all pass on
       the release 1.3 RTL, and the first three fail when the gates open on ``outstanding[0]``
       alone)
   * - S42
     - Release 1.3 forms ``shift_ready``'s next value from per-row completion terms.
     - None found. ``shift_ready`` now takes ``ready_next``, which the beat's index and frame select
       from ``row_completes``, formed from the registers and the drop term, in place of
       ``~&mask_next``. The cases worked were tables of eight beats in order and out of order, a
       repeated beat, a beat of a new frame in mid-table, a switch event that drops seven beats at
       the edge of another frame's beat, one that keeps seven beats at the edge of their last, beats
       before the first switch after a core reset and one at that switch's edge, a complete shadow
       with ``shift_valid`` high, frame numbers wrapping, and core resets in mid-table and with a
       complete shadow. A beat of another frame restarts the shadow with one bit, so it never
       completes it, and a beat of the shadow's frame completes it exactly when the kept mask lacks
       no row but its own. A dropping switch and a stored beat never name the same frame, because
       the drop needs the shadow's frame not to be ahead of F and the store needs the beat's frame
       to be ahead of it. The registers are the same.
     - minor
     - None needed. An equivalence of both releases' shadows with their registers matched proves
       every register input and output equal within one cycle. It fails when one row's test reads
       another row's bit, when the frame test is left out, and when the held term ignores the drop.
     - the shadow proof in ``formal/release13``, and late_table+switch_edges+table_after_reset
       (passes on the release 1.3 RTL and fails when the held term ignores the drop). No bench run
       fails when one row's test or the frame test is wrong, because those faults change
       ``shift_ready`` at a single edge that no run checks.
   * - S43
     - Release 1.3 opens a depth FIFO store gate on every record.
     - None found at a port. The store entries' gates now take ``record_valid &
       write_pointer[entry]`` without ``depth_ready``, so a record that goes straight to the head
       is also written into the entry at the write pointer, which stays. The cases worked were
       ``depth_ready`` held high, back-pressure filling the 19 stored words behind the head and
       draining them, a record as the head leaves a full FIFO, ``depth_ready`` toggling every
       cycle, records at the edge where the head frees with the store empty and with two words
       stored, the pointers wrapping, core resets with 11 words stored and during pass-through,
       both with records arriving, and ``scan_en`` high with records arriving. The extra write
       happens only while the store is empty, and the store then fills only through a write to
       that same entry, which both releases make, so the head never takes a word that only release
       1.3 wrote. After a core reset the count is 0, and every word read later was written after
       the reset. In scan shift every gate is open in both releases. In scan capture that one
       entry takes the spine's record where release 1.2 kept its word, so only its flops unload
       differently, and release 1.3's patterns are made afresh.
     - minor
     - None needed. A proof of both releases' FIFOs keeps ``depth_valid``, ``depth_first``,
       ``depth_data`` and ``record_pop`` equal from a common reset for any inputs within the
       credits, and fails when the gates also need ``depth_ready``. While records pass straight
       through, each one now also loads a 257-bit entry. The cells' power at sign-off comes from
       the workload's activity, so it counts these loads.
     - backpressure and reset_edges+start_reset_edge (both pass on the release 1.3 RTL and fail
       when the gates also need ``depth_ready``), and the FIFO proofs in ``formal/release13``
   * - G1
     - Release 1.3's plan let the latency grow within 14 cycles.
     - The locked bench takes group 0's record at exactly c + 12 (late_table, switch_edges,
       table_after_reset), so one more stage fails the bench at both grades.
     - serious
     - Latency stays 12 at both grades, and fixes stay inside the existing stages.
     - every bench run at both grades, latency figure 12
   * - G2
     - One more register in the request-to-FIFO loop breaks the merge and the bank schedule.
     - The credit loop becomes 19 edges against 20 entries, so a burst takes about 562 cycles, and a
       stage before the write-back makes its distance even, so every pixel from group 8 on takes the
       reset path.
     - serious
     - Removed with G1, since no stage is added.
     - workload (merge figure 512)
   * - G3
     - The 1.2 GHz grade rests on the readout macro's contract at 833.3 ps.
     - A macro that returns in 1.70 ns passes at 888.9 ps and misses at 833.3 ps, its 40 mW and the
       SRAMs' 3 mW scale to 42.7 and 3.2 mW, and the fresh data keep about 199 ps after uncertainty
       and derate.
     - serious
     - The 1.2 GHz limits carry 42.7 and 3.2 mW, the contract is stated per grade, and
       ``make macro-accept`` takes the period. The dependence on the sensor team stays open.
     - IR at both grades, macro acceptance at 833.3 ps
   * - G4
     - A 1.2 GHz top without a slice report key reads the 1.125 GHz slice run.
     - Its levels check and the slices' power would come from the other grade.
     - minor
     - Each top names its own grade's slice report (the 1.125 GHz top only from R033 on, see R032).
     - levels check and power at both tops
   * - G5
     - The 1.125 GHz configurations pointed at release 1.2's ECO folder.
     - A release command that signs both grades could not release one grade alone.
     - minor
     - They moved to the new layouts, and make has a variable that signs one grade alone.
     - the release run record of release 1.3
   * - G6
     - The kit's widest OR is OR5x2.
     - A ten-input zero test needs two levels even with a revised spare mix.
     - minor
     - The spare mix aims at two levels at x2 drive within one group or two neighbours.
     - the spare mix in the specification
   * - C1
     - A compact derivative of release 1.3 in an outline a fifth smaller breaks the utilization.
     - The SRAMs alone need 16,206 um2 of core at 52%, and the slice's cells and SRAMs need 22,190
       um2, so an 18,000 um2 die is at 65% (70% routed).
     - serious
     - The derivative was withdrawn.
     - none needed
   * - C2
     - Its bank gap cannot carry the western SRAM columns' wires.
     - The gap shrinks from 43.7 to 17.7 um (about 283 tracks) for 1,024 data wires, and release
       1.3's one over-capacity tile was already in that gap.
     - serious
     - Withdrawn with C1.
     - none needed
   * - C3
     - Its IR drop would exceed the slice's share.
     - The standard-cell band shrinks from about 11,500 to 6,800 um2 on the same grid, which gives an
       estimated 0.54 to 0.73% against the 0.5% share.
     - serious
     - Withdrawn with C1.
     - none needed
   * - C4
     - Only the slice shrinks by a fifth.
     - The top keeps its spine and strips, so it shrinks by 16.7% (247,400 um2), not to 237,600 um2.
     - serious
     - Withdrawn with C1.
     - none needed
   * - C5
     - Its grid, bump sources and configurations would all need copies.
     - A legal 2:1 slice is 94.662 x 190.08 um, and four new configurations would need recorded runs
       first.
     - minor
     - Withdrawn with C1.
     - none needed
   * - F1
     - One fresh count at the peak bin is passed by background.
     - With one background count a bin a burst at k = 3, a target at bin 12 (A = 40) that leaves at
       burst 60 keeps record confidence 15 for 35 bursts, and the empty pixel then climbs to 15 at
       depth 320. Clean directed scenes would pass anyway.
     - serious
     - This burst's counts are tested against CONF_MIN, a register with a reset value (7) derived
       from the background, and the directed runs carry the workload's background.
     - confidence_window run (stray count, leaving target at k = 0 and 3, CONF_MIN at 0, 1, 7 and
       1,023)
   * - F2
     - A test of the peak bin alone loses weak targets that drift.
     - A weak target (one photon a burst, k = 3) that moves from bin 14 to 15 keeps its peak at 14
       for four bursts (7-1, 6-2, 5-3, then the 4-4 tie) with f[14] = 0, so it loses its track four
       times although a photon arrived within the tolerance every burst.
     - serious
     - The window f[t-1] + f[t] + f[t+1] around the prediction t is tested. It is selected from t,
       registered at e6, and kept off the final peak comparison.
     - confidence_window run (the drifting weak target and the tie)
   * - F3
     - The plan named the wrong term, proofs and area room.
     - The term replaced is release 1.3's ``peak_present``. The release 1.3 proofs compare with
       release 1.2, so they must run on release 1.3's tree, and the slice has about 208 um2 of
       synthesized area before its outline steps past 23,000 um2.
     - minor
     - Named in the plan. The proofs of release 1.3 ran on its commit, and the synthesized area grew
       by 52.1 um2 (11,049.0 to 11,101.1 um2).
     - ``formal/release13`` on 7836ac6, ``formal/release14``, the die goal
   * - F4
     - A CONF_MIN register one stage ahead of its beat inside the slice passes every top run.
     - With ``merge_conf_min`` loaded from ``h1_conf_min`` in place of ``h2_conf_min``, every beat of
       a burst still carries the same CONF_MIN, and bursts reach the slice pins at least 39 cycles
       apart, so the clock-gated stages hold the old burst's value through the gap. The workload,
       decay+confidence and confidence_window runs pass. A slice bench that draws CONF_MIN, DECAY,
       the dither and OCC_MASS for each beat flagged 3,220 of 20,264 records. A register one stage
       behind its beat fails the top runs.
     - minor
     - None in the RTL, which carries CONF_MIN beside WINDOW through every stage. The same gap held
       for every burst setting, since the top keeps them constant within a burst. A slice bench
       (``tb/hacc_slice_tb.sv``, ``make slice-bench``) now draws every setting per beat and checks
       records, written words and collisions against the bench's reference.
     - slice bench (fails on this fault with 6,613 errors, and on CLEAR, DECAY, the dither, WINDOW
       or OCC_MASS one stage ahead); the proofs in ``formal/release14`` cover the route to the slice
       pins
   * - F5
     - The maximum budget table of the beat settings left ``in_conf_min`` out.
     - The SDCs put ``in_conf_min`` in the beat settings (570 ps at 1.125 GHz, 542 ps at 1.2 GHz),
       but the specification's table named only the older inputs.
     - minor
     - The table names ``in_conf_min``.
     - the slice's sign-off timing, which reads the SDC
   * - F6
     - The slice function's list of beat settings left CONF_MIN out.
     - A slice model written from that paragraph cannot form the echo test.
     - minor
     - The paragraph lists CONF_MIN (10 bits).
     - none needed
   * - F7
     - The drifting-target example held for two of the eight dither phases only.
     - With bin 14 settled at 8 and r = 4 in the first burst at bin 15, the model gives 7-1, 6-2,
       5-2, 4-2, 4-3 and 4-4, so the peak stays at 14 for six bursts, not four.
     - minor
     - The example names the dither (r = 0 or 1) and says that other phases take four to six bursts.
       The track is kept in every phase.
     - confidence_window (r = 1)

S7 and S8 came from the first placement of the top, not from a review of the plan. They change the
architecture, so the changed specification had a review of its own, by reading with nothing run and
with only the requirements and the specification to hand. It worked the credit round trip, the
back-pressure cases, the latency, the table deadline, back-to-back bursts, START and BUSY, both resets
and scan through the plan, and rows S9 to S16 are the faults it could show. The cases it checked that
held are the credit count of 20, the 512-cycle merge with ``depth_ready`` high, the 12-cycle latency,
the 3-edge table deadline, and resets of four periods or more.

The fixes of S9 to S16 had a reading review of their own in the same way, with the requirements, the
specification, the interface and the integration notes. Rows S17 to S24 are what it found. It worked
frame numbers wrapping at 16, back-to-back tables, late tables, core resets near a switch event,
``hresetn`` 0 to 3 edges after a START, core resets of 8 and 100 periods with a START in each
``hclk`` cycle, and overlapping resets, and those held except as the rows say. S17 was a gap in the
specification alone. S18 and S19 were fixed in the RTL after the freeze, each with a bench check that
failed on the old RTL first, and S20 to S24 were settled in the specification, the interface and the
integration notes.

The changes for S18 to S24 had one more reading review in the same way, with the requirements, the
specification, the interface and the integration notes, and rows S25 to S33 are what it found. It
worked frame numbers wrapping at 16, core resets just before, at and after a switch event, tables
straddling the first switch after a reset, back-to-back bursts after a reset, short and legal core
resets against both handshakes with ``hresetn`` at the same time, START around the CORE_RESET rise,
and the readout macro's contract and procedure as an integrator would follow them. Its serious
findings were fixed, those in the RTL each with a bench check that failed on the RTL before the fix.
No further review round followed.

S5 replaces the asynchronous gating of R6. That gating let the handshake outputs fall at any point in
a cycle, and ``burst_req`` goes to a macro that captures it with 580 ps setup and has no reset of its
own. With the synchronized reset every output still falls at the reset edge, so no port takes a
transfer while the logic behind it is in reset. A transfer that completed before that edge is lost
with the reset, like everything else in flight.

S34 is a fault of releases 1.0 and 1.1, and release 1.2 fixes it by an ECO on release 1.1's
layouts. A review of the ECO's plan found
the faults of rows S35 to S39. S35 is settled in the documents and checked by the bench. The others
concern the ECO's flow and are covered by steps recorded in the release 1.2 run record.

S4 and S6 are the worst of the serious findings, because their wrong results are silent. One shifts
the depths and the other loses a burst. S34 is silent as well, since an empty pixel reads as a
confident point at the window base.

The two RTL changes of release 1.3 had a reading review of their own, with short runs beside it. For
the zero test it worked every pixel case of the confidence rule, and for T1's clock gates it worked
core resets in mid-burst and the beats they orphan, back-pressure, the first burst after a reset and
the CLEAR burst, the last beat and back-to-back bursts, scan shift and capture, X from the macro and
power between bursts. Every bench run passed on the release 1.3 RTL. A simulation of both releases
side by side, with core resets, back-pressure and test mode, showed the same values at every port in
four states, except while ``scan_en`` was high, where the RTL's flops take their functional inputs
and not chain data. Rows S40 and S41 came from this review, and neither is a fault. Two later
changes shorten the south strip's input paths from the beat fields and from ``depth_ready``, which
missed 833.3 ps by 5.2 ps (R029), and they were reviewed in the same way, with both releases'
shift shadow and depth FIFO side by side in four states. For the shadow the review worked tables in
and out of order, repeated beats, new frames in mid-table, switch events that drop or keep the
shadow at the edge of a beat, the first switch after a core reset, a complete shadow with a beat
offered, wrapping frame numbers and core resets in mid-table, followed by 20,000 random cycles. For
the FIFO it worked pass-through, back-pressure to 19 stored words and back, ``depth_ready``
toggling, records at the edge where the head frees, wrapping pointers, core resets with records in
flight and ``scan_en`` high, followed by 200,000 random cycles within the credits. Every port agreed
in every cycle, and the FIFO's ports also agreed over 200,000 cycles that overran the credits. Every
bench run passed at both grades, and proofs in ``formal/release13`` cover both changes. Rows S42
and S43 came from this review, and neither is a fault.

The release 1.4 change had a review by reading, with short runs beside it, by a reviewer who had not
written it. It worked a core reset in mid-burst and one during a START's crossing, ``hresetn`` alone
in mid-burst and with a CONF_MIN write or a START crossing, back-pressure, the first burst after
each reset, CLEAR, bursts without shifts, scan capture, a CONF_MIN write during a burst and just
before a START, back-to-back bursts with different values, t at 0, 31 and outside, CONF_MIN at 0,
1, 765, 766 and 1,023, dropped reads, saturation at B = 8 to 10 and the record's 4-bit clamp. Each of
these held. Releases 1.3 and 1.4 run side by side at ten seeds agreed at every port except the
record's confidence bits, ID and accesses to 0x018. A write to 0x018 is a configuration write and
starts a reload, so a START right behind it can cross one handshake earlier or later than in
release 1.3. Rows F4 to F7 came from this review. F4 was a gap in what the top bench can see, closed by a slice bench, and
F5 to F7 were faults of the specification's wording.
