Run trg_top/061: join ticks half the period apart, and a word of a later tick amid a tick
=========================================================================================

Two faults of release 2.1's top RTL stopped the block on input that the documents allow.

* Two streams whose join ticks lie exactly 32,768 apart. Stream 0 waited with *J* = *X* + 6 and stream 1 joined at
  *X* + 32,774. The two bounds, *X* + 5 and *X* + 32,773, were exactly half the period apart, so both were selected and
  the release tick register took their OR. Once stream 1 joined, the modular compare read its bound as the slowest,
  and stream 0's floor, the earlier of that release tick and its oldest word *X* + 6, became the release tick. Its cap
  then lay at *X* + 6, so every later word of stream 0 held it, and the hold froze the very bound that would have
  become the slowest at *X* + 20,007. Whether the OR picked stream 1's bound depended on bit 15 of *X*.
* A hit word of tick *t* + 8 amid tick *t* (a flipped tick bit). The aligner held the word until every stream had
  started *t* + 8, with the stream's later words of *t* behind it. The partition closes *t* only at that word, the
  merger waited at *t* for that marker, and the other streams' partitions filled with candidates of *t* + 1 and later
  that the waiting merger did not take (design review row RV40).

Fixes
-----

* A stream's floor moves only forward, to the earlier of the release tick and its oldest word when that lies from the
  floor to 32,768 ticks past it. A release tick or word further away leaves the floor where it is. The compares are
  made against the cap, a cycle old, with an adder for each candidate, so no adder follows a compare (commit
  fc2c0e2).
* A queued word leaves only while it lies within the cap, so a word taken as the hold starts no longer reads as
  reached by a release tick half a period behind it.
* Of selected bounds that disagree, the release tick register takes the lowest-numbered stream's, as the merger
  takes the lower-numbered module's join tick. The aligner then holds stream 1 at *X* + 32,772 until stream 0 has
  moved on, and both take the two streams in the same order.
* A word of a later tick than the last word sent, when that word left its tick open, leaves at once, chosen a cycle
  ahead in a register. The word that closes an open tick this way counts as ending it in the report to the merger, so
  the merger waits for that tick's marker before it takes the module as having skipped the tick. A join word never
  leaves this way, since the partition starts afresh at it.
* The top's clock tree script moves the west bar buffer down by an even number of rows when legalization puts it on
  the row across the centre line, which the new placement did (commit 02e3964).

Tests
-----

The top bench's ``rejoin`` run gained two parts, written from the issue's inputs and the plan apart from the RTL
change (commits 955dcc6 and 1668010), and the bench now takes 8,192 sequencer operations (commit e0df6c8).

==================== ======================================================= =================
part                 commit c354994 (release 2.1)                            commit 05093aa
==================== ======================================================= =================
half_period_join     ``hit0_ready`` low from *X* + 20,007 with 1,139 words     pass, 404 of 404
                     left, ``hit1_ready`` low at *X* + 32,894 with 772 left,   primitives
                     5 of 404 primitives, none after *X* + 5
later_word_in_tick   round 1: 0 of 12 primitives, stream 2 refused with 39     pass, 24 of 24
                     words of *t* + 4 left                                      primitives
rejoin run           922 of 1,345 primitives                                   pass
sign-off bench check 15 of 16 items, rejoin fails                              16 of 16
==================== ======================================================= =================

The part ``half_period_join`` uses *X* = 0x0092. Release 2.1 passes it for *X* = 0x8000, 0xC000 and 0xF9E7, where the
OR of the two bounds happened to pick stream 0's. The wrapped case stays as the part ``half_period_join_wrapped``, which
runs alone and passes on the mended RTL. ``flipped_tick_bit`` also passes there. ``python3 -m pytest -q model`` passes
30 of 30, and ``make formal-align-keep`` still proves the aligner's keep.

The rejoin run now takes 302,079 cycles, against 160,032, and about 31 s in sign-off's simulator. The latency figures
of the bench are unchanged (19 cycles for a single hit's primitive and in RV28, 23 for a crowded tick and in RV25 to RV27
and RV29).

Not covered: ``later_word_in_tick`` gives far more candidates per tick than the documented load (about 420 a tick
against 148), and the reference model has no merger move rule, so ``half_period_join`` feeds
steps 5 to 7 to the model in one batch, in the plan's order.

Two probes were added later as parts that run alone, written from the plan (commits 784fb34 and 7abeffd), and both
pass on the mended RTL. ``half_period_join_reversed`` swaps the streams' roles: stream 1 waits first with *J* = *X* + 6
and stream 0 is given *X* + 32,774. The merger moves to module 0's join tick, stream 1's words wait until stream 0
has come round to *X* + 5, a period later (cycle 51,562 of 87,244), and all 746 primitives match the model, for *X* =
0x0092, 0x8092, 0xF9E7, 0x7FF0 and 0xFFF0. ``aligned_tick_264`` passes with 264 hits in a tick that stream 3 leaves
out, where ``aligned_long_tick`` with 265 still stops every port (row RV41).

The first form of the reversed probe failed only at its record dump: the reference model looks up a tick's records
by tick number alone, so a dump that reaches back across a tick number that recurs a period later expects the other
period's records. The probe gives its second-period ticks a crossing so that the dump stays within one period. The
model is unchanged.
