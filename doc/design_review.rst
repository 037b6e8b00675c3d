nemophila-trg design review
===========================

The plan was reviewed twice before design work, and a third time before the change for crossings completed by a
collection hit, each time by reviewers who had no part in it and read only the requirements and the plan. They worked concrete cases through it and reported faults they could show. Each row gives the
failing case, its severity, the fix now in *nemophila-trg implementation plan* or the reason for none, and the bench run or
flow run that covers it. Bench runs are named ``bench:run`` after the bench of ``trg_matcher`` (partition) or ``trg_top``
(top). Some partition cases run after another in the same bench run, and are named by their own case: same_channel
runs after latency, geometry after one_tick, half_flags after stamp_wrap and pair_edges after collection. Every named
run passes in the partition's sign-off of run trg_matcher/025 and the top's of run trg_top/021.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix or reason
     - covered by
   * - DR1
     - serious
     - Hits A and B on one channel, B one cycle behind. B was forwarded in lane assignment while A's increment formed two
       stages later, so B wrote back the old vote plus its own and A's update was lost. Spacings 2, 4 and 5 failed too.
     - The vote read-modify-write sits in P5. Its base entry is the P6 result, else the newest of the last four
       write-backs, else the SRAM word, then decay.
     - partition:same_channel (spacings 1 to 6 and across a tick boundary, against the model)
   * - DR2
     - serious
     - U, V and collection hits of one crossing in one tick, collection numbered last. Neither induction hit saw the
       collection hit, and collection hits do not expand, so the crossing was lost.
     - Collection channels are 0 to 239 and words of a tick come in ascending channel order. The intake counts words out
       of order.
     - partition:one_tick, partition:order
   * - DR3
     - serious
     - Stream 0 leads by 8 cycles at full rate. Its words spill to the single-port SRAM, which then alternates write and
       read, so all four streams run at half rate.
     - Flop FIFO of 8 words for short leads. The SRAM is written only while the output is blocked and read every cycle
       once it may advance, with ``hitN_ready`` low until it is empty.
     - top:workload (``FIGURE hits_per_tick``), top:skew
   * - DR4
     - serious
     - A hit accepts four segments. The budget put the first candidate at cycle 19, so the fourth reached the merged stream
       at cycle 22.
     - Latency counts to the last candidate. First candidate by cycle 17: 5 in the top, 9 in the partition, 3 in the
       merger.
     - partition:latency (12 cycles at the port), top:latency (23 cycles to the trigger primitive)
   * - DR5
     - serious
     - Module 2's stream stops and is disabled. The merger still waits for its end-of-tick marker and the block stops.
     - The stream-enable bit takes the module out of the aligner, merger and window counter together. A re-enabled
       stream rejoins at a join tick.
     - top:stream_enable
   * - DR6
     - serious
     - A flop beside every partition pin put scanned flops on ``scan_en``, ``test_mode`` and ``rst_n``. In shift mode they
       carried chain data, so partitions captured instead of shifting and SRAM enables opened.
     - Only data ports get boundary flops. ``rst_n`` goes to the partition's synchronizer, and ``scan_en`` and
       ``test_mode`` are buffered nets timed in shift mode.
     - scan shift simulation of the assembled block (``make scan-shift``); four-state reset check (``make reset-check``)
   * - DR7
     - serious
     - A table write took the single-port SRAM in the cycle in which an accepted hit sat in P1. With ``hit_ready`` flopped
       on both sides of the boundary, words sent during the ready round trip were overwritten.
     - A table write freezes P0 and P1 for one cycle. Skid buffers sized for the round trip at the partition hit port
       and the merger inputs.
     - partition:table_writes, partition:backpressure, top:stalls
   * - DR8
     - minor
     - A channel voted at tick 5 and hit again at tick 65542 read an age of 1 from a 16-bit stamp and kept its vote.
     - Per-channel flags for updates in the current and previous half stamp period. With neither set, the entry reads as
       fully decayed.
     - partition:stamp_wrap
   * - DR9
     - minor
     - A dump in the first cycle after a core reset sent 512 records that were never written.
     - A dump sends only records written since reset, with ``rec_last`` on the final one.
     - top:dump_after_reset
   * - DR10
     - minor
     - SRAM input hold at the slow corner is up to 1.05 ns on data and 0.85 ns on address. About 370 top-level SRAM inputs
       need a delay cell each, near 2% of the top's cell area before boundary fixes.
     - Figures corrected in the plan. Hold cells counted per level against 2%, with late-clocked driving flops first.
     - hold-buffer area check at each level (``make hold-area``); sign-off slack at both corners
   * - DR11
     - rejected
     - East outputs were taken to launch at 3.5 ns of insertion and miss 2.7 ns of output delay.
     - No change. Port budgets count from the mean clock arrival at the registers.
     - sign-off sdc and slack of ``trg_top`` in both modes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - state
     - failing case
     - fix or reason
     - covered by
   * - RV1
     - fixed
     - A lane tested 16 wires from the segment's start, while a wrapped induction segment can cross all 120 collection
       wires of a face. A crossing at wire 60 was never tested, and a segment ending after 8 wires was still tested over
       16, which gave false crossings.
     - A table slot holds the segment's first and last wire. A lane tests the whole span, and the candidate reports the
       lowest accepted wire, 16 wires of mask from there and a flag for accepted wires beyond.
     - partition:geometry (a crossing at wire 60 of a full-face segment, a short segment with a hit beyond its end)
   * - RV2
     - fixed
     - The predicted other-plane channel advanced by 1 per collection wire, while the geometry gives 5/3. At wire 15 of a
       segment starting at channel 40 the true crossing is at 65 and the lane looked at 55.
     - The other-plane channel is O(n, f, c) = (P(c) + 100 f - n) mod 200 with P(c) the nearest integer to 5c/3. The model
       is checked against crossings computed from wire coordinates.
     - model geometry test; partition:geometry
   * - RV3
     - fixed
     - U and V fire in tick 10 and the collection wire at their crossing fires in tick 11. The requirements accept the
       crossing, because all three lie in the three-tick window, but the induction hits were tested before the collection
       bit was set and nothing tests them again. Drifting charge reaches the induction planes before the collection plane,
       so this order is normal.
     - A collection hit tests every U and V pair that crosses its wire inside the frame against the masks of the two
       earlier ticks, in one cycle, and gives one candidate with a vote of 0 (plan, section Crossings completed by a
       collection hit). The frame height is a register.
     - partition:collection, top:crossings; model test of one candidate per crossing event
   * - RV4
     - fixed
     - Streams enabled in different ticks joined at different ticks, so a merger waiting for every enabled module's marker
       hung. A module rejoining after a long gap kept three ticks of old hits and matched them against new ones.
     - One join tick for all streams enabled by a write, later than any tick received. Words before it are discarded,
       and the merger and window counter take the module in from it. The partition's window rolls by the tick difference,
       so a gap of three or more ticks clears it, and votes decay by their stamps.
     - top:stream_enable; partition:geometry (tick gap clears the window)
   * - RV5
     - fixed
     - ``presetn`` fell while the core sampled an APB write's address and data, which the APB reset had cleared, so a mixed
       word was written. A read in flight across ``presetn`` answered the next read with its old data.
     - Address, write data and direction sit in flops that ``presetn`` does not clear. After ``presetn`` no request is sent
       and ``PREADY`` stays low until the acknowledge of the old access has fallen.
     - top:apb_reset

Third review
------------

The third review read the plan with the design for RV3 and worked cases of order, dead masks, tick roll and wrap, rate
and rejoin through it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix or reason
     - covered by
   * - RV6
     - serious
     - Frame height 100, wire 5 of face 0, U channel 4 and V channel 4. The U wire crosses 1/6 pitch inside the frame and
       the V wire 1/6 pitch outside, so the V table has no wire 5. With all three hits in one tick the crossing was lost,
       and with the collection hit a tick later it was found, so the result depended on the order of the hits.
     - A pair is inside the frame when its U channel is. V channel *m* crosses wire *c* inside the frame when
       k(O(m, f, c), f, c) < *H*, and the V tables follow that rule.
     - model test of tables against the frame rule; partition:collection
   * - RV7
     - serious
     - Collection channel 60 is dead and noisy. U and V fire in tick 10 and channel 60 in tick 11. The V hit accepted
       wire 60 through the dead channel and the collection hit accepted the pair again, so one crossing gave two
       candidates.
     - A word on a dead channel is not a hit. It is not tested and sets no mask bit, and its crossings are still accepted
       through the dead channel.
     - model test of one candidate per crossing event for each dead plane; partition:tick_edges
   * - RV8
     - serious
     - Stream 1 is disabled after tick 100 and enabled again at tick 40100. The partition read the new tick as earlier than
       100, discarded every word, and the merger waited for its marker, so all four streams stopped.
     - The aligner sets a join flag in bit 12 of the first word it passes after a join. The partition starts afresh on
       that word as after reset, with the window and the vote flags cleared.
     - top:rejoin (stream 2 away for 33,003 ticks); partition:tick_edges
   * - RV9
     - serious
     - Wire 6 of face 0 with a frame height of 2 has pairs of U channels 4 and 5 inside the frame. Turning a thermometer
       of two bits by floor(5c/6) = 5 gives 5 and 6 or 195 and 196, never 4 and 5.
     - The pairs are numbered from the top of the frame, pair *j* with U channel (s + j) mod 200 and
       s = (floor(5c/6) - 50 f - *H* + 1) mod 200, so the pairs inside are exactly those with j < *H*.
     - partition:collection
   * - RV10
     - minor
     - The induction hit's rotation and the collection hit's reflection were stated in opposite directions, so no single
       rotator direction made both right.
     - Each rotation states which channel bit *j* holds.
     - partition:geometry, partition:collection
   * - RV11
     - serious
     - Tick 5 ends with an empty word without ``last``. The first word of tick 6 found that tick 5 had no ``last`` word
       and emitted a second marker of tick 5, which the merger could never close.
     - Step 1 closes tick *T* only when it has not ended, by ``last`` or ``empty``.
     - partition:tick_edges
   * - RV12
     - serious
     - Stream 0 carries ticks 5 and 7 and skips 6. The merger waited for module 0's marker of tick 6 and all four streams
       stopped.
     - The merger closes tick *t* when every joined module's next word is its marker for *t* or a word of a later tick. A
       module that skipped *t* counts no candidate for it.
     - top:rejoin (ticks that one, two, three or all streams skip)
   * - RV13
     - minor
     - The first word after reset was exempt from the roll only, so a first word of tick 7 emitted a marker of tick 0 and
       counted an order error.
     - The first word after reset or a join skips step 1 and the discard rule.
     - partition:tick_edges, partition:reset
   * - RV14
     - minor
     - Frame height 10 on wire 0 has pairs of U channels 191 to 199 and 0. A track accepted 197, 198, 199 and 0, and the
       candidate numbered by U channel reported 0 with ``more`` set, losing three adjacent crossings from its mask.
     - The candidate reports the pairs in the order of their numbers *j* from the top of the frame, so a cluster across
       channel 199 stays in one mask.
     - partition:collection

Release 1.1 join review
-----------------------

The plan's text for the release 1.1 stream join (sections Words, Aligner, Merger, Window counter and Ticks half the
period apart) was reviewed against the requirements and the plan alone. Each case was then worked through the RTL with
the join fix and, where the behaviour mattered, simulated with the top bench in the two-state build that sign-off uses,
on that RTL and again with its later change for a stream enabled before any word was received. Both gave the same
results, except top:core_reset, which passes only with the change. Cases named *directed* were written with the model's
case generator and run outside the bench's 12 runs. They are not in the tree. Severity *text* means the RTL and the
model already did the sensible thing and only the plan or the interface was unclear, so the fix is in the text.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix or reason
     - covered by
   * - RV15
     - text
     - Stream 0 has joined and the latest tick is 100. A write enables stream 2 (*J* = 101) and its first word is of tick
       140. Read literally, the merger took module 2 in at 101 and waited for a word that never came, while stream 0's
       words of 101 to 139 backed up. The half-period bullet on a join at *J* + 32,767 read as a second rule.
     - The tick of the word a stream joins at is its join tick for the aligner, the merger and the window, and the
       half-period bullet now follows that rule. The RTL did this already. Stream 2 joined at 108c with *J* 1065, and
       module 2 took part from 108c. Stream 0's ``hit_ready`` was low for 1,999 cycles while stream 2 waited and rose
       after its join, and every primitive matched the model.
     - directed late join (stream 0 with 20 collection hits a tick); top:rejoin
   * - RV16
     - text
     - Module 0 joins at 100. From merged tick 32,869 on, the ticks no longer reach 100, so read literally the merger
       dropped the module for half of every period and the aligner stopped holding for it.
     - A module takes part from its join tick until it is disabled. The merger latches its taking part, and the aligner
       compares no join tick for a joined stream.
     - top:rejoin (three modules take part for 33,003 ticks); directed run of 33,000 empty ticks after a join at 0064
   * - RV17
     - text
     - After a primitive the control register is written 0, so no module takes part. Read literally, the merger closed
       ticks for no module and issued up to 15 primitives. On a restart with *J* = 101 a thousand cycles later, the
       merged tick and the effect of a move on closes, primitives and the output FIFO were not given.
     - While no module takes part the merger closes no tick. It moves to the earliest *J* or join tick and waits there,
       and stays where it is with no module waiting or joined. A move closes no tick, issues no primitive and does not
       wait for room in the FIFO. The RTL closes only while a module takes part, and the FIFO gates only a close. No
       primitive and no TRIGGERS increment appeared in 1,000 idle cycles.
     - directed idle merger
   * - RV18
     - minor
     - A write that leaves no module taking part, 0x1 to 0x0 or 0x1 to 0x2, makes the idle merger jump back to module
       0's old join tick in the next cycle (2065 to 2000) and clears every window count. The first primitives after a
       restart at the next tick then miss up to 15 ticks of earlier counts: "trigger primitive 55 is 20680021, expected
       20650011", and for 0x1 to 0x2 "trigger primitive 40 is 40290012, expected 40280071". Release 1.0 fails both in
       the same way.
     - Fixed in release 1.1's RTL. The idle move used a target and a fresh flag registered in the cycle before the
       write, when every enabled module took part, so the target was stream 0's old join tick. The move is now skipped
       in the cycle in which the enables or joins change (in ``trg_merger``, ``target_valid && fresh && !changed``).
       With the fix top:window passes; on the RTL before it the window run fails with "trigger primitive 172 is
       48690031, expected 48680041" (run trg_top/022).
     - top:window (idle write, then a swap of the only stream taking part); directed idle merger and stream swap, both
       failing on the fixed and the 1.0 RTL, the first also in four-state simulation
   * - RV19
     - text
     - The control register is written 0x1, then 0x3, before any word, and stream 0 presents 500. The *J* of stream 1 was
       not given, and if stream 1 then presents 33,268 no earliest of 500 and 33,268 exists.
     - Writes made before any word share one *J*, the tick of the first word that one of their streams presents. Stream
       1 therefore has *J* 500. It discards 33,268 (81f4), joins at 501 and takes part from there. The join ticks of
       separate writes come from a latest tick that only moves forward, so they lie within half the period unless the
       words received while a stream waits carry it on by half a period. Of two exactly 32,768 apart the merger takes
       the lower-numbered module's (by reading the RTL). The proposed modular order from the merged tick was not taken. A stream that is
       enabled and stays silent holds the others at its *J*.
     - directed early writes; top:core_reset (a disabled stream's word before the first word)
   * - RV20
     - text
     - One write gives streams 0 and 1 *J* = a. Stream 0 starts at a + 200, and stream 1 first presents a + 32,768 and
       discards it. Read literally, the discarded word started every tick up to a + 32,768, so stream 0's words left and
       module 1's later candidates were lost.
     - A discarded word starts no tick. A waiting stream holds the others at *J* - 1 whatever it discards. Stream 1 joined
       at a + 100 and module 1 took part from there, and every primitive matched the model. Release 1.0 fails this case
       ("trigger primitive 29 is 30a80018, expected 306f0012"), as it joins at a + 32,768.
     - directed discarded wait word
   * - RV21
     - text
     - "The latest tick received on any stream" did not say whether latest means in time or in tick order, or whether
       discarded words count, and with latest ticks 100 and 32,868 none is latest in tick order.
     - The latest tick is set by the first word since reset and moves only to a word of a later tick, from any stream,
       discarded words included. After 0064 on stream 0, words 8064 and 0032 on a disabled stream left *J* at 0065. The
       proposal to count only kept words was not taken, because a word on a disabled stream must set the join tick.
     - directed latest tick; top:core_reset, top:stream_enable
   * - RV22
     - text
     - After reset one write enables streams 0 and 1, and in the same cycle they present 998 and 1000. *J* was not given.
     - Each joins at its own word, and *J* and JOIN take the lowest-numbered stream's tick. The proposal to take the latest
       was not taken, since both words join either way. The model orders a cycle's words by stream, so with 1000 on
       stream 0 and 998 on stream 1 it discards stream 1's ticks 998 and 999, which the RTL keeps ("trigger primitive 0
       is 03e70022, expected 03ea0011"). No bench run has such a cycle, and the model is unchanged.
     - directed same-cycle first words (998 on stream 0 passes, 998 on stream 1 differs from the model)
   * - RV23
     - text
     - The interface's row for ticks exactly 32,768 apart referred to the plan for its outcome.
     - The row gives the outcomes at the ports: the DISCARDED count, the held words and ``hitN_ready``, the candidates
       counted and the window clear.
     - top:rejoin

Release 2.0 latency review
--------------------------

The plan's text for the merger's pass of ticks without words and the latency statement of release 2.0 (sections
Merger, Window counter and Latency and throughput) was reviewed against the requirements and the plan alone, with a
cycle model of the merger that the review wrote. Its figures count from the hit at ``hitN_*`` in cycle 0. The fixes
below are in the text. None of these cases was simulated on the RTL, except the crowded ticks of ``make latency``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix or reason
     - covered by
   * - RV24
     - serious
     - Four modules give four candidates each from cycle 12 and the merger takes two a cycle, so its inputs must hold
       10 words in cycle 15 and a partition's ``cand_ready`` goes low. The condition "no port holds a transfer back,
       the partitions' candidate ports included" excluded the crowded case that it claimed, and "aligned" was not
       defined.
     - The condition is stated at the block's ports: every enabled stream carries the same ticks and presents each
       tick's first word in the same cycle, ``tp_ready`` is high and no dump runs. The merger's own hold-back in a
       crowded cycle is part of the case.
     - ``make latency``, crowded phase (fourth candidate 19 to 20 cycles, run trg_top/038)
   * - RV25
     - serious
     - Module 0's last word of tick *t* gives one candidate, and the crowded hits of *t* + 1 follow a cycle later.
       Module 0's marker reaches the merger a cycle after the others', *t* closes at 12, and the crowded candidates
       leave at 14 to 21, the primitive at 24.
     - Release 2.1 pops each module's marker as soon as a word follows it and takes the next tick's candidates in the
       cycle that closes a tick (plan, section Merger).
     - ``make latency`` rv25 and top:latency, 19 to 20 and 23 on release 2.1, 20 to 21 and 24 on release 2.0 (run
       trg_top/042)
   * - RV26
     - serious
     - A crowded hit in the first tick after a join, where the top takes 5 cycles before the partition: candidates leave
       at 15 to 22 and the primitive comes at 25.
     - Release 2.1 counts a joining stream as started from the cycle its word is taken, so that tick reaches the
       partitions in 3 cycles (plan, section Aligner).
     - ``make latency`` rv26 and top:latency, 19 to 20 and 23 on release 2.1, 21 to 22 and 25 on release 2.0
   * - RV27
     - minor
     - After reset, with the first words 15 ticks ahead of the merger's tick, the merger moves one tick a cycle and
       reaches the join tick at cycle 16, so the first candidate leaves at 17 and a crowded hit's fourth at 24.
     - Release 2.1 moves to a target within 15 ticks in one step that keeps the window counts, and the aligner takes a
       waiting stream's joining word as started when it is taken.
     - ``make latency`` rv27 and top:latency, 19 to 20 and 23 on release 2.1, 31 to 32 and 35 on release 2.0
   * - RV28
     - minor
     - While stream 3 waits for its join, the merger passes ticks one a cycle, so with ticks 6 apart a hit of module 0
       gives its first candidate at 18 and its fourth at 21. The plan's reason, that a waiting module may take part in
       a tick in between, was wrong.
     - The statement does not hold while an enabled stream waits for its join, and says so. A pass up to the earliest
       join tick would admit the case; release 2.1 does not change that.
     - ``make latency`` rv28, reported outside the statement: 18, 21 and 24 on release 2.1, 19, 22 and 25 on release 2.0
   * - RV29
     - minor
     - A pass that reaches a tick with markers alone does not say when that tick closes. If a cycle later, a crowded
       tick right behind it leaves at 14 to 21 and its primitive at 24.
     - Release 2.1's pass takes the markers of the tick it reaches, which then closes together with the next tick's
       first candidates.
     - ``make latency`` rv29 and top:latency, 19 to 20 and 23 on release 2.1, 20 to 21 and 24 on release 2.0
   * - RV30
     - minor
     - A close cycle takes no candidate, so four modules give at most 148 merged candidates in a tick of 75 cycles, not
       2 per cycle. The workload's bound of 0.5 per hit allows 150.
     - The table gives 148 per tick. The workload's candidates per tick were not read against 148.
     - top:workload (75 hits per tick)
   * - RV31
     - text
     - "The interleaving between modules is free" allows a choice that serves modules 0 to 2 first, which leaves module
       3's candidates at 19 to 22.
     - The plan gives the choice: two candidates a cycle from a rotating start among the modules of the tick.
     - ``make latency``, crowded phase

Review of release 2.1's change
------------------------------

A reviewer who had no part in the change read only the requirements, the plan and the RTL change of the merger and the
aligner, and worked cases through it with small simulations of its own.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix or reason
     - covered by
   * - RV32
     - serious
     - Streams 0 and 1 enabled before any word, stream 0 sends from tick *t*, stream 1 is silent. The first change
       counted stream 0's bound from its first word while stream 1 was not yet waiting, so tick *t* left at once; with a
       later write for stream 2, *t* closed with module 0 alone and stream 1's candidate of *t* was lost.
     - No release is computed in the cycle of a first join that leaves a stream waiting.
     - top:stream_enable (run trg_top/046)
   * - RV33
     - serious
     - The last word of tick *t* gives a candidate on modules 0 and 1 only, no stream carries *t* + 1, and a crowded
       tick *t* + 2 follows a cycle later. The close of *t* takes nothing and the pass to *t* + 2 costs a cycle: fourth
       candidate 21, primitive 24.
     - Open. The close would have to pass to the nearest tick in the same cycle, which needs the window counter to
       place the closed tick's count behind a pass of several ticks. Listed in signoff/pending.
     - ``make latency`` rv33 (run trg_top/046), fails on releases 2.0 and 2.1
   * - RV34
     - serious
     - As RV33, with an empty tick *t* + 1 between: its markers stood at the heads while *t* closed, so its close took
       nothing and the crowded tick came a cycle late.
     - A close also takes the next tick's markers that have a word behind them. The run also found a next-tick compare
       that failed after an odd tick, fixed before release.
     - ``make latency`` rv34 (run trg_top/046)
   * - RV35
     - minor
     - A stream without a join tick takes its first word while another stream runs two ticks ahead; the running
       stream's words left before the new stream had started their tick (release 2.0 let two out).
     - No release is computed in the cycle in which a stream without a join tick takes its first word.
     - top:stream_enable (run trg_top/046)
   * - RV36
     - minor
     - The plan's "two candidates in every cycle, at most 150 a tick" holds only while two modules offer a candidate.
     - The plan gives the saturated rates, 149.8 a tick with even loads and 147.3 with random loads.
     - the reviewer's own rate runs; top:workload (75 hits per tick)

Review of the mend of left-out ticks, far ticks and cut reads
-------------------------------------------------------------

A reviewer who had no part in the change read the requirements, the plan, the interface and the RTL change of the
aligner, the aligner control, the merger and the APB side since commit 050d0af, and worked cases through it in parts of
the top bench. The parts run alone (``gen_top_cases.py PART FOLDER``, then the bench with ``+test=PART``) and are not in
the bench's runs. Each gives the same result in Verilator and in the simulator. The twelve bench runs still pass, and
``make latency-rtl`` gives 13 to 14, 19 to 20 and 23 cycles in the latency statement's cases, with row RV33 still over.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix or reason
     - covered by
   * - RV37
     - serious
     - Sources that wait for nobody. Streams 0 to 2 carry ticks *t* to *t* + 7 with about 70 hits each, and stream 3
       carries *t*, leaves out *t* + 1 to *t* + 5 and starts *t* + 6 with the collection hit of a crossing. The early
       word sends that hit alone. It gives no candidate, as the stream's window is empty, and leaves *t* + 6 begun,
       so the merger still waits at *t* + 1 for module 3. The rest of *t* + 6 waits for the other streams to start it,
       while their partitions and queues fill with *t* + 2 and later. Every port stops for good with 126 to 150 words
       still to send and 1 of 8 primitives. With 400 one-word ticks on streams 0 to 2 the same happens. A single word
       in stream 3's next tick passes. With stream 0 pausing before *t* + 8, as in the part left_out_pause, TRIGGERS
       reads 1 during the pause where the interface's row for a stream that leaves out ticks gives 8.
     - Fixed. The merger takes a module as having skipped *t* when its port is empty, the partition's last marker
       has reached the stream's last ended tick and the tick of the last word sent, if it left its tick open, or
       else of the aligner's head is later than *t*. The early word is gone.
     - top:rejoin (left_out_open_tick); left_out_loaded and left_out_long pass run alone
   * - RV38
     - serious
     - Every stream closes tick *t* and the merger waits with all ports empty. Streams 1 to 3 then send ticks 20,000
       apart, the first of one word, while stream 0 pauses. They are held at *t* + 40,000, with that word queued.
       The early word sends their word of *t* + 20,000, so the held word becomes the queue's head. Lying more than
       half the period past the release tick, it reads as earlier than it, and the floor and the cap follow it. The
       hold ends, and the release tick moves to *t* + 40,000 and on while stream 0 is still at *t*, so words leave
       before stream 0 has started their ticks. The fast streams then run more than a whole period ahead, and stream
       0 is refused for good with 6 words still to send (6 of 10 primitives). Free traffic with ticks up to 32,767
       apart, stream 0 presenting in one cycle of ten and a ``tp_ready`` stall of 1,400 cycles stopped in 3 of 24
       of the reviewer's seeds. One is the part far_slow_stream, one ended with all four streams held at once, and
       one with a module's tick begun as in RV37.
     - Fixed with RV37: every word leaves by the release rule, so a queue's head lies within half the period of the
       release tick.
     - top:rejoin (early_past_hold); far_slow_stream passes run alone
   * - RV39
     - serious
     - Stream 3 repeats the last word of tick *t* after *t* has ended, which its partition discards without a
       marker, then leaves out 400 ticks that streams 0 to 2 carry and sends one word of the next. Module 3's count
       of ticks out stays at 1, so no early word is sent and the block stops for good, as at commit 050d0af. The
       same traffic without the repeated word passes. The count comes back to zero only at a core reset, not at a
       disable or a join, while the Merger section reads as if an order error cost the early word only for a while.
     - Fixed with RV37: the merger compares the tick of the partition's last marker with that of the last
       tick-ending word sent, in place of a count, and the Merger section states what an order error leaves.
     - top:rejoin (left_out_after_order_error); left_out_long_single passes run alone
   * - RV40
     - serious
     - Every stream carries twelve ticks of about 70 hits. In the first tick *t* a hit word of stream 1 has tick bit
       3 flipped, so it reads *t* + 8 amid *t*. The word waits in stream 1's queue for the release tick to reach
       *t* + 8, and the stream's bound falls back to *t* with its next word. The merger waits at *t* for module 1's
       marker, which the partition emits only at that word or at the tick's last word behind it, and the other
       streams fill their queues with *t* + 1 to *t* + 7. Every port stops with 0 of 12 primitives. The plan
       processes such a word as an order error. The block stops the same way at commit 050d0af, so the cause is
       older than this change.
     - Fixed in release 2.2 for a word of a later tick: a word of a later tick than the partition's current tick,
       while that tick is open, leaves at once, since its partition closes the open tick at it, and it counts as
       ending that tick in the report to the merger. The same wait followed a word of an earlier tick or of *t* +
       32,768 amid *t* until release 2.3, where such an order error leaves at once too and holds no stream.
     - top:rejoin (later_word_in_tick, earlier_word_in_tick, earlier_word_after_tick, half_period_word_in_tick);
       flipped_tick_bit passes run alone (runs trg_top/061 and 066)
   * - RV41
     - minor
     - Sources that start each tick on every stream in the same cycle, streams 0 to 2 with 265 hits in tick *t* and
       stream 3 leaving *t* out. No stream starts *t* + 1 before *t* is finished, and an aligner holds 264 words, so
       the block stops for good (1 of 3 primitives). 264 words pass. The plan gives the limit in the Aligner
       section, but the interface's row for a stream that leaves out ticks does not, and a tick may carry 640 words.
     - Fixed in the text: the interface's row for a stream that leaves out ticks gives the limit.
     - top part aligned_long_tick, run alone
   * - RV42
     - text
     - Top register reads back to back take 200 ns (10 ``pclk`` cycles) against 160 ns at commit 050d0af, as the
       APB side now answers two cycles after the acknowledge arrives. The interface still gives about 8 cycles, and
       the plan's APB section says that the access completes once the acknowledge arrives, while the Resets section
       gives the two cycles.
     - Fixed in the text.
     - top:registers with ``+verbose``, at both commits
   * - RV43
     - text
     - The section Latency and throughput still tells the history of releases 1.1, 2.0 and 2.1 and of the first
       latency budget, with their runs, beside the figures that hold now.
     - Fixed in the text.
     - reading
