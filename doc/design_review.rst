nemophila-trg design review
===========================

The plan was reviewed twice before design work, each time by reviewers who had no part in it and read only the
requirements and the plan. They worked concrete cases through it and reported faults they could show. Each row gives the
failing case, its severity, the fix now in *nemophila-trg implementation plan* or the reason for none, and the bench run or
flow run that covers it. Bench runs are named ``bench:run`` after the bench of ``trg_matcher`` (partition) or ``trg_top``
(top).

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
     - scan shift simulation of the assembled block (with the first full pass); four-state reset check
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
     - hold-buffer area script at each level; sign-off slack at both corners (first full pass)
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
     - open
     - U and V fire in tick 10 and the collection wire at their crossing fires in tick 11. The requirements accept the
       crossing, because all three lie in the three-tick window, but the induction hits were tested before the collection
       bit was set and nothing tests them again. Drifting charge reaches the induction planes before the collection plane,
       so this order is normal.
     - Not fixed. A collection hit would have to test every pair of U and V channels that cross its wire, up to 200 pairs,
       and turn the pairs it finds into candidates with votes, within the hit rate. The plan states the limitation, and the
       item stays open in the project's pending list.
     - not covered by a bench run; listed as open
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
