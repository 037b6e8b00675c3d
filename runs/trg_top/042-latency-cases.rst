Run trg_top/042: the design review's latency cases on release 2.0
==================================================================

The release 2.0 latency review (*nemophila-trg design review*, RV25 to RV29) counted five cases by hand and left them
without a bench case. Each case now runs at the block's ports in ``make latency`` and in the top bench. The streams
of every enabled module present the same ticks, and each tick starts in the same cycle on all of them, with
``tp_ready`` high and no dump. The cases are:

* RV25: module 0's last word of tick *t* gives one candidate, and a crowded tick *t* + 1 follows a cycle later. A
  crowded tick is one in which all four modules take a hit that gives four candidates.
* RV26: a crowded hit in the join tick after a core reset.
* RV27: after a core reset, a word on the disabled streams sets the next write's join tick to *t* + 1, where the
  merger goes at once. The first words kept are of tick *t* + 16 and include a crowded hit.
* RV28: ticks 6 apart with a hit on module 0, and stream 3 disabled and enabled again between two of them, so that it
  waits for its join while the merger passes the ticks in between.
* RV29: a tick with words but no candidate, reached by a pass, and a crowded tick a cycle later.

``make latency`` now times each tick's primitive at ``tp_*`` from the tick's last word as well as each hit's merged
candidates. It prints first, fourth, last and primitive figures for each phase and case (``rv25_behind_candidate``,
``rv26_join_tick``, ``rv27_start_ahead``, ``rv28_waiting_stream``, ``rv29_behind_markers``). The limits are 17, 20
and 23 cycles. The bench counts a phase over a limit on an ``over:`` line apart from its errors. That phase passes as
open only while ``signoff/pending`` lists ``trg_top/latency/ITEM`` (``scripts/own_pending.py``). RV28 is left out by
the statement of the limits, because stream 3 has not joined, so its misses go on an ``outside:`` line and fail
nothing. In the top bench the rows print ``tp_latency_rvNN_cycles``, and RV25, RV26, RV27 and RV29 fail over 23
cycles.

Release 2.0's RTL (tree 0db83c0, unchanged since commit c6b46e6) was run at commit 8094669 with ``make latency
THREADS=4``. The netlists were the work build's synthesized ones, passed as ``LATENCY_TOP_NETLIST`` and
``LATENCY_PARTITION_NETLIST``, and they were synthesized from that tree. The RTL and the netlists gave the same line
for every hit and tick::

    over: rv25 rv25_behind_candidate: last candidate over 20 cycles in 6 of 15 hits, worst 21 (module 0 word 1672, 4 candidates); primitive over 23 cycles in 3 of 6 ticks, worst 24 (tick 0000305f)
    over: rv27 rv27_start_ahead: first candidate over 17 cycles in 4 of 4 hits, worst 26 (module 2 word 1794); last candidate over 20 cycles in 4 of 4 hits, worst 32 (module 2 word 1794, 4 candidates); primitive over 23 cycles in 1 of 1 ticks, worst 35 (tick 00003174)
    trg_top/latency: OPEN, 4 item(s) listed in signoff/pending: rv25 rv26 rv27 rv29

============  ===========  ===========  =========  ======================================
case          first        fourth       primitive  review's count (first, fourth, primitive)
============  ===========  ===========  =========  ======================================
RV25          14 to 15     20 to 21     24         14, 21, 24
RV26          15 to 16     21 to 22     25         15, 22, 25
RV27          25 to 26     31 to 32     35         17, 24, not given
RV28          19           22           25         18, 21, not given
RV29          14 to 15     20 to 21     24         14, 21, 24
limit         17           20           23
============  ===========  ===========  =========  ======================================

The table gives the crowded hits of RV25, RV26, RV27 and RV29 and the ticks after stream 3 is enabled in RV28. In RV25
the one-candidate hit leaves at 13 and its tick's primitive at 16. In RV28 the ticks with stream 3 disabled give 13,
16 and 19. The earlier phases are as before: crowded 13 to 14, 19 to 20 and 23, sparse primitives 16 to 21. RV25,
RV26 and RV29 miss by one or two cycles, as the review counted. RV28 misses outside the statement by one cycle more
than the review counted. The split shows 4 cycles to the partition there in place of 3, since the other streams'
words of the join tick wait for stream 3.

RV27 misses by far more than the review counted. The merger reaches the join tick 13 to 14 cycles after the partition
gives the first candidate, because it moves one tick every second cycle and not one a cycle as the plan states.
``fresh`` falls in the cycle after each step, since the distance is registered, so a step is taken only every other
cycle. This was read from the RTL and was not traced cycle by cycle.

At commit e280da0 the top bench's case folder ``latency_review`` ran on the same RTL in four-state simulation, and
through ``signoff run signoff/trg_top.toml --only design,bench`` with the case in place of another run in a scratch
design file. At commit 8094669 the same rows ran inside the latency run, where ``--only design,bench`` gave the bench
as OPEN by ``signoff/pending`` and the run's own ticks 21 and 23 cycles. All three gave the same figures::

    FIGURE tp_latency_rv25_cycles 24
    ERROR             45125000: rv25: 3 of 6 primitives over 23 cycles after the last word, worst 24
    FIGURE tp_latency_rv27_cycles 35
    outside: rv28, outside the statement of the limits: 3 of 6 primitives over 23 cycles after the last word, worst 25

Sign-off's bench takes at most twelve runs, and it has twelve (a thirteenth fails the design check with "13 runs (at
most 12)"). An extra bench counts for coverage and mutants but not for the bench check. The review's rows therefore
join the bench's latency run after its own part. That is a commit of its own, with the row
``trg_top:bench:run/test=latency`` in ``signoff/pending``, and the earlier commit keeps the rows as the case folder
``latency_review``. Gate simulation and mutants need every run to pass, so with that commit both fail on release 2.0
until the RTL meets the limits or ``signoff/pending`` lists them, and CI runs mutants. Neither was run here.

The checks were seen to fail. With no pending rows, both ``make latency`` targets failed with "not listed in
signoff/pending: latency check: FAIL, 4 case(s) over the limits rv25 rv26 rv27 rv29". ``+fourth_limit=19`` failed on
the crowded phase. Limits of 40 cycles failed with "the check passes and signoff/pending still lists it". Gate
simulation of the top bench, coverage, mutants, routed netlists and the layout were not run. Neither were hits with
two or three candidates in these cases, nor an RTL with the merger fix.
