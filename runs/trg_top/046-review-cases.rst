Run trg_top/046: the design review's cases RV32 to RV35 on three RTLs
=====================================================================

The review of the release 2.1 merger and aligner change found four cases at the block's ports that no bench ran. Two
are latency cases and now run in ``make latency`` after RV27, held to 17, 20 and 23 cycles like the earlier rows:

* RV33 (``rv33_pass_after_uneven``): the last word of tick *t* gives a candidate on modules 0 and 1 only, no stream
  carries *t* + 1, and a crowded tick *t* + 2 follows a cycle later. The review placed the crowded tick at *t* + 3,
  but there the partition's window of three ticks has lost the hits of tick *t*, so no first word of that tick can give
  four candidates.
* RV34 (``rv34_markers_after_uneven``): as RV33, with an empty tick *t* + 1 between them, one cycle apart. Its three
  repeats step by 7 ticks, so that the empty tick is odd in two of them and even in one.

Two are aligner cases and now run in the top bench's ``stream_enable`` run, each after a core reset, since the bench
already has the twelve runs that sign-off allows:

* RV32: streams 0 and 1 are enabled before any word, stream 0 sends four ticks from *t* and stream 1 stays silent. A
  read of partition 0's word count must give 0. A write then enables stream 2 (join tick *t* + 4), and stream 1 joins
  at *t* with two candidates, which the model merges and counts in the primitives of *t* to *t* + 3.
* RV35: stream 1 is enabled with no join tick, a word of *t* - 1 on disabled stream 3 gives stream 0 the join tick *t*,
  and stream 0 sends ticks *t* to *t* + 6, then *t* + 7 onwards from one cycle before stream 1's first word (tick *t* +
  5). While stream 1 is silent after *t* + 6, partition 0 must have taken exactly the 7 words up to *t* + 6.

The model gives the records and primitives. It pushes every word to its partition as it is received, so its word
counts hold only once the aligner has drained, and the two reads take their expected count from the plan (section
Aligner) instead.

Results
-------

``make latency-rtl THREADS=4`` ran at commit c2147cd with ``LATENCY_RTL`` set to each RTL. The top bench ran all
twelve runs in four-state simulation at commit dd0e2f5 of the 2.1 change, with 4 threads. Each latency cell gives the
crowded hits' first merged candidate, the worst fourth candidate and the worst primitive, in cycles.

===================================  =============  =============  =============  =============  ============
case                                 release 2.0    237ae2e        3ecebea        4b1882a        limit
===================================  =============  =============  =============  =============  ============
RV33 first, fourth, primitive        14-15, 21, 24  14-15, 21, 24  14-15, 21, 24  14-15, 21, 24  17, 20, 23
RV34 first, fourth, primitive        14-15, 21, 24  14-15, 21, 24  13-14, 20, 23  14-15, 21, 24  17, 20, 23
RV32 partition 0 words before join   0 (pass)       1 (fail)       not run        0 (pass)       0
RV32 primitives of tick *t* onwards  pass           4 missing      not run        pass           as the model
RV35 partition 0 words while held    9 (fail)       8 (fail)       not run        7 (pass)       7
===================================  =============  =============  =============  =============  ============

Commit 237ae2e is the first 2.1 RTL, before the review fixes (commit dccb4dd), and 4b1882a is the head of the 2.1
change. On 237ae2e the ``stream_enable`` run stops at RV32's word count::

    ERROR             97952000: read 90c4 gave 00000001, expected 00000000

With that read left out (a scratch case, not committed) it fails on the lost candidates, ``81 of 85 trigger primitives
arrived in 20000 cycles``, and with RV32 left out it fails RV35 with ``read 90c4 gave 00000008, expected 00000007``.
Release 2.0 holds stream 0 in RV32 but lets two words out in RV35. Every other run passes on the three RTLs, apart from
the ``latency`` run on release 2.0, which fails on RV25 to RV29 as before.

RV33 misses on every RTL. A close takes only the next tick's candidates, so a pass that follows it costs a cycle. The
fix needs the window counter to take a close and a pass of several ticks in one cycle, and ``signoff/pending`` lists it.

RV34 meets the limits at commit 3ecebea but not at the head, 4b1882a. That commit rewrote the merger's next-tick
compare (``is_next``) as ``&(b & ((16'd1 << i) - 16'd1))``, which reduces over all 16 bits and is 0 for every bit above
0, so the compare finds the next tick only after an even tick. A close of an odd tick then takes neither the next
tick's candidates nor its markers. In the first RV34 repeat the close of tick 31db (odd) took nothing, and the crowded
candidates of 31dc left a cycle late. RV25 and RV29 still pass at the head because all their closing ticks are even.
The RTL was not changed here, and ``signoff/pending`` lists RV34 as well, since release 2.0 misses it too.

``make latency`` on release 2.0 gave ``trg_top/latency: OPEN, 6 item(s) listed in signoff/pending: rv25 rv26 rv27
rv29 rv33 rv34``. With the RV34 row removed it failed with ``not listed in signoff/pending: latency check: FAIL, 6
case(s) over the limits rv34``, so an unlisted miss still fails. The synthesized netlists, gate simulation of the top
bench, sign-off's bench, coverage and mutants were not run, nor was RV34 on the head with the compare corrected.
