Top bench join cases on the 1.0 RTL
===================================

The plan now specifies the two join cases of the integration notes (*nemophila-trg implementation plan*, sections
Aligner, Merger and Ticks half the period apart). The stimulus continues two existing runs, since sign-off takes at most
12 bench runs at a level, and its expected primitives, registers and records come from the top model through
``model/gen_top_cases.py`` (commits 4d4b5a5 and 9e6d91e).

* ``stream_enable`` ends with a held join. Stream 2 is disabled and enabled again (join tick 0x811E), streams 0 and 3
  send three ticks that wait in the aligner behind it, and a second CTRL write enables stream 1 (join tick 0x8121).
  Stream 2 then sends from 0x811D and must join at 0x811E. Stream 1 sends from 0x8120.
* ``core_reset`` ends with a join that waits for a first word (commit 9e6d91e). After a core reset stream 0 is enabled
  while nothing has been received, a word of tick 0x0100 arrives on the disabled stream 3, and a second write enables
  stream 1 (join tick 0x0101). Stream 0 then sends from 0x00FE and must join there.
* ``rejoin`` ends with two half-period joins. In the first, stream 2 comes back with a tick of 3 candidates exactly
  32,768 after its join tick 0xE10A, which it must discard, and joins at 0xE10A. In the second, stream 0 stops three
  words before the end of tick 0xE10D, so the merger waits there, and stream 2 comes back at 0x610D, which is 32,767
  after its join tick and 32,768 from the merged tick and from the other streams' latest tick. The others then send
  0xE10E and skip to 0x210D, 0x610C and 0x610D, and the merger steps through the skipped ticks.

The three runs were run on the 1.0 RTL (``rtl/`` of commit 7d7620e) with sign-off's bench (``--only bench``,
two-state, 2 cores), and alone in the four-state simulator. Both simulators stop at the same lines, the ``core_reset``
line at 70,863,000 ps in the four-state simulator.

============== ========= =============================================================================
run            1.0 RTL   first failing line
============== ========= =============================================================================
stream_enable  fail      ``ERROR 100093000: trigger primitive 51 is 811e015d, expected 811e016d``
core_reset     fail      ``ERROR 70943000: trigger primitive 43 is 01010063, expected 00fe0031``
rejoin         fail      ``ERROR 411735000: 32 of 35 trigger primitives arrived in 20000 cycles``
other nine     pass
============== ========= =============================================================================

In ``stream_enable`` the second write gave stream 2 the join tick 0x8121 as well, since ``trg_align_control`` holds one
join tick for every waiting stream (lines 172 to 185). Stream 2's words of ticks 0x811E to 0x8120 were discarded, and
the merger closed those ticks without module 2, so the window sum of tick 0x811E is 0x15 against 0x16.

In ``core_reset`` the write that enabled stream 1 set that one join tick, 0x0101, and stream 0, which had been waiting
for its first word, took it too. Its ticks 0x00FE to 0x0100 were discarded, so the first primitive is that of 0x0101
with both modules, where the model has one of 0x00FE with module 0 alone.

In ``rejoin`` stream 2 joined at its word of tick 0x610A, because the join compares with ``~later(join_tick, tick)``
(``trg_align_control`` line 123), which a tick 32,768 away passes. The merger took module 2 in at once at merged tick
0xE10A (``trg_merger`` line 142, ``~later`` again). Its first candidate, of tick 0x610A, is neither earlier nor later than
0xE10A, so the module is never done (line 169) and the merger stalled at 0xE10A for good, with every stream drained.
A copy of the case without the first half-period join, generated in the build folder, shows the same stall in the
second one. Stream 2 joined at 0x6109, module 2 was taken in at merged tick 0xE109, and the merger stopped on its
candidate of 0x6109 after stream 0's marker had arrived (``31 of 36 trigger primitives arrived in 20000 cycles``).

============================ ============================ ============================
sign-off bench               before (commit 7d7620e)      after (commit 9e6d91e)
============================ ============================ ============================
runs passing on 1.0 RTL      12 of 12                     9 of 12
time, 2 cores                86 s                         95 s
============================ ============================ ============================

A sketch of the specified RTL, kept in the build folder and not committed, passes all 12 runs in the two-state
simulation and the three changed runs in the four-state simulator, with ``rejoin`` taking 9.5 s. So the stimulus and the
model agree with the plan. That sketch is no fix. The runs on the fixed RTL go into run 026.

Not checked here: the aligner's release of a word 32,768 ticks from the release tick (``trg_aligner`` line 125) and the
bitwise OR that picks a release tick from two bounds 32,768 apart (``trg_align_control`` lines 212 to 222) were found
by reading, and no port shows them in these runs. No run gives a module that already takes part a word 32,768 ticks
from the merged tick, because the partition never moves its tick by exactly 32,768. The window is checked only through
the primitives around the second join, and no run moves the merger straight to a join tick 32,768 away. Coverage,
mutants and gate-level simulation were not run.

Streams joining at different ticks
----------------------------------

A third difference was found by reading the merger (``trg_merger`` lines 222 and 241 to 249). Once no module waits,
release 1.0 sets the idle target to the join tick of the lowest-numbered joined module, where the plan takes the
earliest join tick of the modules that wait or have joined (section Merger). ``stream_enable`` now ends with this case
(generator function ``earliest_join``, commit c9c92dc). Every stream is disabled, a word of tick 0x8163 on stream 2 puts
the join tick 65 ticks past the last merged tick (0x8123), and one write enables streams 0 and 1 (join tick 0x8164).
Both streams then start together, stream 0 at 0x8178 and stream 1 at 0x8166, and the first primitive expected is that of
0x8166.

On the 1.0 RTL the committed run stops earlier, at primitive 51 of the held join. The new stimulus was therefore also
run from a copy of the case generated in the build folder without ``held_join``, in which the join tick is 0x815D,
stream 0 starts at 0x8171 and stream 1 at 0x815F. As the first primitive shows, the merger jumped to stream 0's join
tick and discarded stream 1's candidates of 0x815F to 0x8170 as earlier than the merged tick. The first primitive is
that of 0x8171 with both modules, where the model has one of 0x8160 with module 1 alone (stream 1 has no candidate in
0x815F).

The fixed RTL is ``rtl/`` of branch join-int (commit 80f2ac4, which holds the merger change 0844463), copied into a
scratch tree and not committed. The same bench and the same case files were used in both trees.

=============================== ========= ======================================================================
case                            RTL       result
=============================== ========= ======================================================================
stream_enable without held_join 1.0       ``ERROR 102260000: trigger primitive 50 is 81710053, expected 81600012``
stream_enable                   1.0       ``ERROR 100093000: trigger primitive 51 is 811e015d, expected 811e016d``
stream_enable without held_join join-int  pass
stream_enable                   join-int  pass
core_reset                      join-int  ``ERROR 70943000: trigger primitive 43 is 01010063, expected 00fe0031``
other ten runs                  join-int  pass
=============================== ========= ======================================================================

Every row comes from sign-off's bench (``--only bench``, two-state, 2 cores). The four ``stream_enable`` rows were also
run in the four-state simulator, which stops at the same lines and passes the same runs. The ``core_reset`` failure on
join-int is the first-word join of ``first_word_join``, which is still open in that RTL, and the new stimulus lies in
another run. The bench took 93 s on the 1.0 RTL and 86 s on join-int.

The top model gave the expected primitives before this change too, but only because the generator hands it every
stream's words before it merges. Given stream 0's words and a merge first, it chose stream 0's join tick while stream 1
still waited, and its assertion stopped it on stream 1's first word. Its idle merger now stays at a waiting module's
join tick when that comes first, and does not move while a waiting module has no join tick (commit ba934d4). The test
``model/test_top.py`` feeds the two streams in both orders, and the previous model fails it. All twelve case files came
out unchanged by that commit.

Not run: the two join ticks at most 15 ticks apart, where the 1.0 merger steps rather than jumps and, by reading, takes
stream 1 in on the way. Coverage, mutants and gate-level simulation were not run for this stimulus.

Idle write and high first-word join
-----------------------------------

Commit c740129 adds two cases to the bench, each for an RTL fix of release 1.1. ``window`` ends with ``idle_write``
(generator ``model/gen_top_cases.py``). Stream 0 alone sends ticks 0x4840 to 0x4867, a write of 0 leaves no module
taking part, and stream 0 comes back 1000 cycles later at 0x4868. The window must still hold the earlier ticks. The run
then swaps the only stream taking part for stream 1 in one write (design review RV18). ``core_reset`` ends with
``high_first_word_join``, the first-word join of ``first_word_join`` with every tick raised by 0x8F00, so the other
streams' join tick 0x9001 lies in the half of the tick range before the merger's reset tick 0. Stream 0 must join at
0x8FFE.

Each case was run on the RTL before its fix, in a scratch tree that holds rel11's case files and model and another
``rtl/``, with sign-off's bench (``--only bench``, two-state, 2 cores for the first tree and 1 for the second).

=========== ===================================== ==========================================================================
run         RTL                                   result
=========== ===================================== ==========================================================================
window      before eb80948 (``rtl/`` of 7064b50)  ``ERROR 422148000: trigger primitive 172 is 48690031, expected 48680041``
core_reset  before 6336cb4 (``rtl/`` of ba5c47f)  ``ERROR 82502000: trigger primitive 50 is 900100c3, expected 8ffe0051``
window      rel11 (c740129)                       pass
core_reset  rel11 (c740129)                       pass
=========== ===================================== ==========================================================================

On the RTL before eb80948 the idle merger went back to stream 0's old join tick after the write of 0 and cleared the
window counts, so primitive 172, that of 0x4868, lacks the counts of the ticks before the write. The RTL of ba5c47f
also lacks eb80948, so its ``window`` fails at the same line. The other ten runs passed in both trees, and the earlier
``core_reset`` join at 0x00FE passed on ba5c47f. On that RTL the high join gave stream 0 the join tick 0x9001 as well,
so its ticks 0x8FFE to 0x9000 were discarded and the first primitive is that of 0x9001 with both modules.

On rel11 all 12 bench runs pass, and ``window`` and ``core_reset`` also pass alone in the four-state simulator. The
model tests (``python3 -m pytest -q model``) pass, 29 tests. The swap at the end of ``window`` is not reached on the
RTL before eb80948, since the run stops at the idle write, so it was not seen to fail by itself. Coverage, mutants and
gate-level simulation were not run.
