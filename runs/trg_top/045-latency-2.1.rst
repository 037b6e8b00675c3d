Run trg_top/045: latency cases on release 2.1's RTL and synthesized netlist
===========================================================================

``make latency`` ran every phase on release 2.1's RTL (the patched copy, ``build/eco/source/rtl``, of commit 4a47013)
and on its synthesized top (``build/eco/trg_top/synth/trg_top.v``) with release 2.0's partition netlist. Both give the
same figures, in cycles from ``hitN_*`` against the limits of 17, 20 and 23:

============================ =============== ================ =========== ====================================
case                         first candidate fourth candidate primitive   release 2.0 (run trg_top/042)
============================ =============== ================ =========== ====================================
crowded                      13 to 14        19 to 20         23          13 to 14, 19 to 20, 23
RV25 behind a candidate      13 to 14        19 to 20         23          14 to 15, 20 to 21, 24
RV26 first tick after a join 13 to 14        19 to 20         23          15 to 16, 21 to 22, 25
RV27 start 15 ticks ahead    13 to 14        19 to 20         23          25 to 26, 31 to 32, 35
RV29 behind markers alone    13 to 14        19 to 20         23          14 to 15, 20 to 21, 24
RV34 markers after uneven    13 to 14        19 to 20         23          14 to 15, 21, 24 (run trg_top/046)
RV33 pass after uneven       13 to 15        20 to 21         24          the same (run trg_top/046)
RV28 waiting stream          13 to 18        16 to 21         19 to 24    19, 22, 25 (outside the statement)
============================ =============== ================ =========== ====================================

RV33 misses by a cycle and stays listed in signoff/pending: a close takes only the next tick's candidates, so a pass
that follows it costs a cycle. RV28 is outside the statement of the limits, as an enabled stream waits for its join.
The sparse and load phases are as in release 2.0. The check reports OPEN, the miss being listed.

Not run here: the routed netlist, and the top bench's gate-level simulation.
