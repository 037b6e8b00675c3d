Top bench on the frozen RTL: collection-hit crossings, a long absence and skipped ticks
=======================================================================================

The top bench gained two pieces of stimulus for the plan's new rules. The crossings run now begins with eleven rounds
in which U and V hits in ticks *T* - 1 to *T* - 3 (and in *T* after the collection hits) are completed by collection
hits in tick *T*, with ``FRAME_HEIGHT`` written through APB to 200, 40, 1 and 255 in the four partitions (130 and 0 in
the last round) and different dead masks, so each partition accepts other pairs. The new run ``test=rejoin`` has
ticks that one, two, three or all streams skip while the others carry them, stream 2 disabled for 33,003 ticks while
the other three run empty ticks and then enabled again, and a second absence of two ticks, after which the stream's
first word must find the window empty. Both are checked at the trigger-primitive and record ports against the top
model. The bench now fails a run that waits more than 20,000 cycles for an expected trigger primitive, and prints the
state of every stream when the watchdog fires.

The cases and the bench were run against the RTL of commit 3cf5972 (the plan's change, before any RTL for it), with
``signoff run signoff/trg_top.toml --only bench`` from a work tree of that commit holding the new bench, cases and run
list. Nine of the twelve runs fail:

==================  ======  ===================================================================================
run                 result  first failing line
==================  ======  ===================================================================================
workload            pass
skew                pass
latency             pass
stream_enable       fail    ``trigger primitive 2 is 70d001df, expected 70d001cf``
stalls              fail    ``trigger primitive 2 is 500202ef, expected 500202df``
dump_after_reset    fail    ``trigger primitive 2 is 911102cd, expected 911102ad``
core_reset          fail    ``trigger primitive 2 is 700202ef, expected 700202db``
apb_reset           pass
registers           fail    ``read 908c gave 00000000, expected 000000ff``
window              fail    ``trigger primitive 7 is f012017f, expected f012016f``
crossings           fail    ``1 of 2 trigger primitives arrived in 20000 cycles``
rejoin              fail    ``read 0020 gave 00016010, expected 0001e0fb``
==================  ======  ===================================================================================

In stream_enable, stalls, dump_after_reset, core_reset and window the old partition still counts words on dead
channels as hits, so a window sum is one or more candidates high. The registers run reads ``FRAME_HEIGHT``, which the
old partition does not have. In crossings the first round's collection hits give no candidate, so the primitive of
their tick never comes.

In rejoin the skipped ticks passed: the old merger already steps past a module whose next word is of a later tick, so
this part of the run does not separate the old RTL from the new. The run failed at the read of ``JOIN`` after the long
absence. The aligner takes the latest tick as the one that is later than every other stream's last tick, and it
includes the disabled stream's last tick (0x600F), which lies more than half the tick period behind the others
(0xE0FA), so modulo 2^16 it reads as the latest and the join tick becomes 0x6010 in place of 0xE0FB. The same case
with that read made to accept any data went on to ``15 of 22 trigger primitives arrived in 20000 cycles``: stream 2's
words of tick 0xE0FC and later count as earlier than the join tick and are discarded, so it never rejoins. The
partition's own hazard (a join word read as earlier than its stale tick) is therefore not reached on this RTL.

On the working tree of the same day (aligner commit e3cba62, partition RTL not yet committed) the twelve runs took
20.0 s of simulation, with rejoin stopping at the same ``JOIN`` read after 264 us. Run to its end, the rejoin case
needs about 300 us, most of it the 33,000 empty ticks, so the list stays near 21 s, under the bench limit of 40 s.

Not checked here: the later RTL for these rules, whose results are given elsewhere once it is committed, and the
mutants and coverage of the new runs.
