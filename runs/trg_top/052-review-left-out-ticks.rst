Run trg_top/052: design review of the left-out-tick mend, and the merger's view of each stream's next tick
=======================================================================================================

A review of the mend of run trg_top/051, against the plan and the interface alone, found four faults that stop the
block for good (design review RV37 to RV40) and three points of text (RV41 to RV43). Each fault has a bench part that
runs alone (``python3 model/gen_top_cases.py PART FOLDER``, then the bench with ``+test=PART +cases=FOLDER``).

* RV37: the early word sent only the first word of the skipping stream's next tick. A first word that gives no
  candidate leaves that tick begun and returns nothing, so the merger went on waiting for the module.
* RV38: an early word could bring a held word, more than half the period past the release tick, to the queue's head.
  The floor then followed it, the hold ended, and words left before the slow stream had started their ticks.
* RV39: a marker dropped by an order error left the merger's marker count at 1 until a core reset, and no early word
  came again for that module.
* RV40: a hit word whose tick reads 8 ticks late inside its tick waits in its aligner for its own tick, while the
  merger waits for that partition's marker. This stops the block at commit 050d0af too, and is open.

Fix
---

The merger no longer asks the aligner for an early word. The aligner reports, each registered, the tick of the last
word sent to the partition and whether it left its tick open, the tick of the last word sent that ended a tick, and
the tick of its queue's head. The merger keeps the tick of each module's last marker. Once that marker has reached
the last ended tick, a module with an empty port has nothing before its begun tick, or before the queue's head when
no tick is begun, and when that tick is later than the merged tick the module has skipped it (commit e431059). Every
word now leaves by the release rule.

Three timing changes followed top runs on the new RTL, none of which changes the function. A bound that follows its
stream reads the aligner's port register, which holds the last word taken, so the hit port's paths end in the aligner
(top run 3 read -0.32 ns on ``hit2_valid`` to ``u_align.bound``); each aligner keeps its cap and holds its own
``hit_ready`` (commit 1df730a); and the release tick, the floor and the cap each take a register in the aligner (top
run 4 read -1.65 ns from ``u_align.release_tick`` through the floor compare and the cap's adder, commit 9913db7).

Results
-------

========================== ================================ ================================
part                       on the reviewed RTL (ef6a0b4)    after the fix (e431059)
========================== ================================ ================================
left_out_open_tick         TRIGGERS 1 of 8 in the pause     pass
left_out_loaded            stops, 1 of 8 primitives         pass
left_out_long              stops                            pass
left_out_after_order_error stops                            pass
early_past_hold            6 of 10 primitives               pass
far_slow_stream            41 of 45 primitives              pass
flipped_tick_bit           0 of 12 primitives               stops (RV40, open)
aligned_long_tick          stops (265 words a tick)         stops (RV41, a documented limit)
========================== ================================ ================================

left_out_open_tick, left_out_after_order_error and early_past_hold now run in the bench's ``rejoin`` run, and the
bench's sixteen items pass. ``make latency-rtl`` gives the crowded case and RV25 to RV29 at 19 to 20 cycles for the
fourth candidate and 23 for the primitive, RV33 at 21 and 24 as listed, and RV28 at 19 for the primitive.

Sign-off's mutants run on the RTL of commit ef6a0b4 had kept two mutants of the marker count and one of the floor's
first cycle alive; the bench parts that catch them were checked on a copy of the RTL with each mutation made by hand.
