Run trg_top/066: holds on forward moves only, and order errors that leave at once
=================================================================================

Four faults of release 2.2's top aligner stopped the block or cost a cycle on input that the documents allow.

* A stream enabled while its source still sent words of ticks before its join tick. A waiting stream's bound takes the
  tick of each word as it is taken, so a discarded word of an earlier tick read as half a period past the floor and
  held the stream. While held, its bound stood at its cap, the other stream's ticks became the release tick, and the
  floor, which moves only forward, followed them, so the stream never took its word of *J*.
* A word of an earlier tick amid a tick, or one after the tick's last word. The joined stream's bound fell back to
  that tick, which again read as half a period past the floor and held the stream, and the queued word behind the floor
  was never within the cap, so it never left.
* A word of tick *t* + 32,768 amid *t*. The release tick never reaches it, and the rule for a word of a later tick amid
  an open tick does not take it, so it waited at the queue's head while the merger waited at *t* for that module's
  marker behind it. Release 2.1 stopped the same way.
* A first tick of 32,768 or more after reset. Until the floor is in use, the cap comes from the release tick of the cycle
  before the first word, the reset value 0, so the first word was not within a cap of 32,767 and waited a cycle, which
  every later word of the aligned stream carried.

Fixes
-----

The RTL change is commit f9f905f. Commits 5e918fc, 63f0d7d, a864386 and 0ea6784 then fold the reference into the
held bound, find the release's ready from the pairs' half-period compares, take the excursion off the release tick's
enable and the held bound's update off the hit port's take, and cap the bounds for the release tick without the
forward test, each for a path that a layout of run trg_top/067 showed.

* A hold needs a forward move: a word that joins, or a joined stream's word of a later tick than its held bound, which
  takes every forward move and so is the stream's latest tick. Any other word that the bound follows, a discarded word
  or an order error, is an excursion. The release tick made in its cycle at the port releases nothing and moves no
  floor, and a joined stream is then parked at its held bound until it takes its next word.
  Each aligner still lowers its ready on its own compare of the port's word with the cap, so such a word past the
  cap costs its stream one cycle of ready.
* Each aligner follows its partition's current tick and whether it is open by the intake's rules. An order error, a word
  of an earlier tick than the current one or of that tick plus 32,768, leaves at once, as the closing word of a later
  tick already did. The end and next-tick reports to the merger follow the same state, so a discarded word no longer
  reopens a tick in them, and a queued order error is not reported as the stream's next tick.
* The floor passes over an oldest word that lies behind it or past the cap, and then follows the release tick.
* A queued word counts as within the cap until the floor is in use.

The first form kept a reference register of its own for each stream and added 546 cells at synthesis. Its global route
failed with 918 nets across the edge from (0, 1548) to (1411, 1692) um, north of the SRAM band, where the router counted
782 tracks (GRT-1285, up to 148% near (1138, 1526) um). With the held bound as the reference the top synthesizes to
24,621 cells against release 2.2's 24,558, and the layout of run trg_top/067 routes.

Tests
-----

A helper who did not write the RTL wrote the bench parts from the issue's inputs and the plan (commits 42c7bde and
8cb488d). lagging_join, earlier_word_in_tick, earlier_word_after_tick and half_period_word_in_tick join the rejoin run,
and the latency run gains first_tick_after_reset. Each part was run alone on three RTLs.

========================================== ============================================= ========== ==========
part, round                                release 2.2 (ae571a9)                         release    commit
                                                                                         2.1        0ea6784
========================================== ============================================= ========== ==========
lagging_join, the issue's input            stream 0 refused with 78 of 85 words left,     pass       pass
                                           5 of 88 primitives
lagging_join, roles swapped                stream 1 refused, 74 of 79 left, 9 of 29       pass       pass
lagging_join, one write after discards     stream 0 refused, 77 of 82 left, 0 of 14      pass       pass
lagging_join, three streams, one behind    stream 3 refused, 51 of 58 left, 4 of 22      pass       pass
earlier_word_in_tick, aligned and free     0 of 24 and 0 of 12, ports refused            pass       pass
earlier_word_after_tick, aligned and free  1 of 24 and 1 of 12, ports refused            pass       pass
half_period_word_in_tick, aligned and free 0 of 24 and 0 of 12, ports refused            stops      pass
first_tick_after_reset, T0 of 32,768 on    24 cycles in six rounds of eight              23         23
========================================== ============================================= ========== ==========

The parts ran alone on commit f9f905f, and within the rejoin and latency runs on each later commit. On commit
0ea6784 the twelve bench runs pass in the simulator, with the latency figures 19 cycles for a single hit and
23 for a crowded tick, as do the parts that run alone: half_period_join_wrapped, half_period_join_reversed,
aligned_tick_264, flipped_tick_bit, left_out_loaded, left_out_long and left_out_long_single. aligned_long_tick still
stops at the interface's limit (RV41). ``python3 -m pytest -q model`` passes 30 of 30, and ``make formal-align-keep``
still proves the aligner's keep.

Not covered: first_tick_after_reset shows the fault only with ticks sent back to back. With the idle cycle that the
bench's aligned sources leave between ticks, release 2.2 gives 23 cycles too, so no other aligned-source part holds the
latency statement for back-to-back ticks. A run of order errors or of words before the join tick sent back to back
keeps the release frozen for as long as it lasts, and no part measures what that costs the other streams.
