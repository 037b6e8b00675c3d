Run trg_top/038: the merger passes ticks without words at once
===============================================================

Run trg_top/035 found the fourth merged candidate of a crowded hit at 21 to 22 cycles and the crowded tick's
primitive at 25 cycles, against 20 and 23. Traced cycle by cycle in ``make latency``, the path of a crowded hit was
3 cycles in the top before the partition, 8 in the partition to its first candidate, and 2 in the merger (port head
and choice). The other 2 cycles came from the bench's ticks, which are three apart: release 1.1's merger passed each
tick that no stream carried in a cycle of its own, and only once the next tick's candidates stood in the heads.

Commit 0edfe9b has the merger pass every such tick at once, when every enabled module has joined, and take the
nearest head tick's candidates in the same cycle. The window shifts its counts by the ticks passed. With a module
waiting or short of its join tick the merger still passes one tick a cycle. Commit 8baf171 ends the bench's rejoin
run with ticks that one stream reaches before the others after a tick that no stream carries, which kills a mutant
of the new tick compare (module 1 against module 3) that passed every other run.

At commit 78eaf26 (both branches merged), ``make latency`` passed at the RTL and on the synthesized netlists, and
``signoff run signoff/trg_top.toml --only lock,design,bench`` passed every run once the pending row of run 035 was
taken out::

    FIGURE crowded_first_candidate_cycles min 13 max 14 over 24 hits
    FIGURE crowded_fourth_candidate_cycles min 19 max 20 over 24 hits
    figures: bench_hits_per_tick=75 bench_tp_latency_cycles=21 bench_tp_latency_crowded_cycles=23

================================================= =================== ===================
figure                                            release 1.1 RTL     commit 78eaf26
================================================= =================== ===================
sparse hit, first and fourth merged candidate     15 to 16, 18        13 to 15, 16 to 18
crowded hit, first and fourth merged candidate    15 to 16, 21 to 22  13 to 14, 19 to 20
crowded tick, last hit to its primitive           25                  23
other ticks, last hit to the primitive            18 to 21            16 to 21
load phase, first candidate (not judged)          13 to 30            13 to 28
top cells after synthesis                         17,753              19,688
top cell area after synthesis                     384,455 um2         402,909 um2
================================================= =================== ===================

The fourth candidate of a crowded hit now leaves at 20 cycles, with no cycle to spare: 16 candidates at two a cycle
take 8 cycles from the first pair at 13. The sparse maximum of 15 and 18 is the first tick after the join, where the
top takes 5 cycles before the partition. The window's variable shift costs about 930 cells of the 1,935 added. On the
branch before the merge, bench and coverage passed (lines 99.7%, branches 99.0%), and mutants caught 27 of 30 and 18
of 20 control mutants, with survivors 2, 8, 23, 91 and 98 as in run trg_top/023. Gate-level runs and the layout were
not run on this RTL here.
