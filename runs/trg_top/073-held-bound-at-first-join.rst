Run trg_top/073: a waiting stream's held bound at the first join
================================================================

Release 2.4's top stopped for good when a stream enabled before any word was received took its first word in the cycle
of the first join, while its source was a tick or two behind the stream whose word set *J*.

The aligner control loads a waiting stream's held bound from ``join_previous`` while the stream's bound is not yet
valid. A stream without a *J* that takes a word while its port is empty has a valid bound from the next cycle, so a
stream that takes its first word in the cycle of the first join loaded its held bound in that cycle, before the first
join had set ``join_previous``, and took the reset value 0. It was never loaded again. Once the stream paused after its
discarded words, its bound read 0. For a *J* from 2 to 32,768 that reads as past its cap, and the hold that followed
loaded the same 0 for good, so the stream counted as having started every tick up to its cap. The other streams' words
of *J* and later left without it while the merger waited at *J* for a module that never joined. For a *J* of 32,769 or
more the release tick and the floor passed *J* - 1, and the stream's word of *J* lay behind its floor.

Fix
---

Commit aad31dd loads a waiting stream's held bound from ``join_previous`` in the stream's first cycle of waiting, also
where its bound is already valid, unless a word joins the stream in that cycle. A registered copy of the waiting flags
(``waited``) marks that cycle. The join that gives a stream its *J*, a write or another stream's first word, sets
``join_previous`` to the tick before that *J* in the same cycle, so in the stream's first cycle of waiting it holds
exactly the stream's *J* - 1. The held bound then stays until the stream joins, since a hold cannot start before the
bound has been valid for two cycles and a discarded word does not load it. This covers every way in which a waiting
stream's held bound could miss the tick before its *J*, not only the first join. Synthesis gives 24,621 cells against
release 2.4's 24,785.

The first form of the mend, commit b9c51d5, loaded the held bound from the stream's own join tick less one in every cycle
of waiting. It passed the same bench, but it put a 16-bit decrement of each join-tick register into the held bounds'
next state (24,866 cells), and its layouts read -0.169 and -0.241 ns of setup at sign-off (run trg_top/074).

Test
----

A helper who did not write the RTL wrote the part lagging_first_join from the fault's input and the plan (commit
a4b416f). It joins the rejoin run and adds about 5,700 cycles to it. Each of its six rounds resets the core, writes CTRL
before any word, lets the early streams take their first words of tick *X* in one cycle and each lagging stream its
first word in the next, the cycle in which the early words at the aligners' ports set *J* = *X*. The lagging stream
takes four words of the one or two ticks before *X*, its source pauses for 3 to 8 cycles, and all streams then carry
up to *X* + 20. Each round expects the 21 primitives of *X* to *X* + 20, and reads JOIN, DISCARDED and each
partition's word count.

A probe of the simulator, not committed, showed the cycle relation in every round on the RTL before the mend: the
early streams take their first word at an edge, and at the next the lagging streams take theirs while the first join
is made, and the lagging stream's held bound then reads 0. Each round was also run alone as a case of its own.

=========================================== ===================================== ===========
round                                       aligner control of commit 273c730     first form b9c51d5
=========================================== ===================================== ===========
stream 1 one tick behind, *X* = 7,593       stops, ``hit1_ready`` low for good    pass
the roles swapped                           stops, ``hit0_ready`` low for good    pass
*X* of 32,769 or more, pause of 8 cycles    stops after stream 1 took its word    pass
                                            of *J*
stream 1 two ticks behind                   stops                                 pass
CTRL 0xF, free sources, low *X*             stops, ``hit1_ready`` and             pass
                                            ``hit3_ready`` low for good
CTRL 0xF, free sources, *X* = 48,418        stops                                 pass
=========================================== ===================================== ===========

Every stop was the bench's "no word taken for 3000 cycles". ``signoff run signoff/trg_top.toml --only
lock,design,bench -j 6`` on a copy of the tree with commit 273c730's aligner control failed the rejoin run alone (1,433
primitives taken of 1,631 expected, at the first round), and the other eleven runs passed. The earlier rejoin cases pass
on that RTL. On commit a4b416f all twelve runs pass (bench 16 of 16) in 79 s, with the figures
``bench_hits_per_tick=75``, 19 cycles to the primitive, 23 for a crowded tick and in cases RV25 to RV27 and RV29, and
19 in RV28. ``python3 -m pytest -q model`` passes (30 tests). With the final mend's aligner control (the RTL of commit
aad31dd), the same bench run passes all twelve runs again, 16 of 16, with the same figures. Its rounds were not run
alone as cases of their own.

Not checked
-----------

* The bench cannot see whether a word of *X* leaves on another stream before the lagging stream joins. It sees the
  stall, the primitives, the records and the counts, so a fault that let such words leave early and still closed each
  tick right would pass.
* Nothing in the bench asserts the cycle relation of the first words. Should the aligner's ready after reset change, the
  rounds could stop meeting it and pass without reaching the cause.
* In the rejoin run, only the first round's failure shows on the RTL before the mend, since the run stops at the first
  failure. The other rounds were seen to fail only as cases of their own.
* The fault's report says that release 2.2's aligner passes the same input. This was not run.
