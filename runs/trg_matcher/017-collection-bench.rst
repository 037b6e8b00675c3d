Partition bench on the RTL before the new rules: collection hits and tick edges
===============================================================================

The partition's cases were generated again from the reference model of commit 3595398, which follows the plan's new
rules: crossings completed by a collection hit under ``FRAME_HEIGHT``, dead-channel words that are not hits, words after
their tick has ended, the join flag and the first word after reset. Two cases were added. ``collection`` has collection
hits that complete U and V crossings fired in ticks *T* - 1 and *T* - 2, under frame heights 200, 40, 1, 255, 130 and 0
written through the configuration port, with dead masks that give each accept term and the rejected pair with both
channels dead. It also has hits of *T* - 3, induction hits of tick *T* ahead of and after the collection hit, mask and
``more`` over sixteen pairs, two collection hits in one tick, and rolls of one to three ticks across the tick wrap.
``tick_edges`` has the first word after reset, words after their tick has ended, join words and dead-channel words.

Sign-off allows twelve runs, and the cases are now fourteen. The bench therefore takes a second case with
``+then=NAME`` and starts it after a core reset, and the run list pairs ``latency`` with ``same_channel`` and
``one_tick`` with ``geometry``.

The bench, cases and run list of commit 6283ef2 were run against the partition RTL of the base commit 3595398, which is
unchanged since commit 1870728 and has none of the new rules::

    signoff run signoff/trg_matcher.toml --only lock,design,bench -j 4 --out build/sig-bench-old

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    FAIL  bench        6 of 15 items passed, 32 s

Nine of the twelve runs fail:

=============================  ======  ==================================================================================
run                            result  first failing line
=============================  ======  ==================================================================================
workload                       fail    word 8: expected ch 108 face 0 first 57 assist 1, got ch 88 face 1 first 83 assist 0
latency, then same_channel     pass
one_tick, then geometry        fail    word 3 (one_tick): expected assist 1, got assist 0, other fields equal
order                          fail    word 23: expected a candidate of tick 100, got a marker of tick 32872 with 2 words
table_writes                   pass
stamp_wrap                     fail    word 407: expected a marker of tick 43018 with 255 words, got a candidate, assist 1
backpressure                   fail    word 12: expected ch 52 face 1 first 57 assist 1, got ch 49 face 0 first 50
reset                          pass
registers                      fail    ``read of 423: expected 00000090 got 00000000``
crossings                      fail    word 1: expected slot 3 first 3, got slot 2 first 2
collection                     fail    ``read of 423: expected 000000c8 got 00000000``
tick_edges                     fail    word 4: expected V ch 60 of tick 36881 (0x9011), got V ch 60 of tick 36880 (0x9010)
=============================  ======  ==================================================================================

In ``collection`` the old RTL has no ``FRAME_HEIGHT`` and reads 0. The next line is the first collection-completed
crossing, ``word 3: expected ... (cand tick 8192 plane 0 ch 0 ... vote 0 ...) got ... (marker tick 8192 ...)``, so the
old RTL gives no candidate for it. The run then stops at the watchdog, because the configuration stream waits for words
that never come. In ``tick_edges`` the old RTL takes a V word of tick 0x900D, sent after tick 0x9010 had ended, into
tick 0x9010 and reports a crossing with the U word discarded before it. The model discards both, so the crossing is
reported one tick later by the next V hit. The registers run fails on ``FRAME_HEIGHT`` as ``collection`` does.
``geometry`` passes after the failing ``one_tick``, so a second case starts clean after a failing first one.

In workload, one_tick, stamp_wrap, backpressure and crossings the old RTL still takes words on dead channels as hits,
so a crossing is accepted with both planes firing where the model accepts it through the dead channel (assist 1), or
is reported by a word that the model does not test. In order the old RTL ends a tick again on a word sent after the tick
had ended, and emits a marker for it. This was checked against the models. The model of commit e0f10b7, run on the
same hit streams, gives the RTL's word at each of these six first mismatches. The new model with only the dead-channel
rule reversed gives the first mismatches of the five runs, and with only the discard rule reversed that of order.

The simulations took 3.3 s together on this RTL, and the bench check 32 s with the build. Several runs stop early at the
watchdog or after their mismatches, so the time on RTL that passes will be longer. The two new cases take about 470
hit-port steps and 1,900 configuration steps, most of them table writes, against 66,000 hits of order.

Not checked here: the RTL for the new rules, coverage and mutants of the new cases, and the gate-level runs. The
mutant check was run on the base commit alone, where its one survivor, ``s4_pointer == 2'(k)`` stuck at 1 in
``g_slot[2].g_group[3]``, was reached by none of the old cases.
