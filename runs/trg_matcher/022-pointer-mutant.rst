Mutant check: the slot-pointer survivor and two new cases
=========================================================

The mutant check of the partition at commit e8b425f left six survivors. The one in the control draw forces the
pointer compare of slot 2, group 3 of the hit window to 1 (``s4_pointer == 2'(k)`` stuck at 1 in
``g_slot[2].g_group[3].group_set``), so a collection hit on channels 96 to 127 is written to slot 2 as well as to the
slot of its own tick. This survivor cannot be seen at the partition's ports. While the pointer's slot holds tick *T*,
the other two slots hold *T* - 1 and *T* - 2. A roll of one or two ticks clears the oldest slots first, and only a
roll of three ticks or more, or a fresh start, clears the pointer's slot, and then it clears all three. A copy in
slot 2 is therefore cleared no later than the bit in the hit's own slot, and the OR of the three slots, which is all
that the crossings read of channels 0 to 239, does not change. Sign-off's own proof found no difference in 7 frames
(``proof106.log``), and its invariant search (``spread106.log``) was stopped by the limit of 22 s of CPU time.

A property check was run outside the project on a miter of ``trg_hit_window`` and a copy with the mutant planted.
Its tick and hit inputs were free after one reset cycle, scan was held low, and the OR of the slots on channels 96
to 127 was compared. It proved the two equal in 33 s (PDR). A second proof assumed the unreset flops of both copies
equal at the start, but its script also set every initial value to 0, so it did not show the case of any equal start
values (run 024 tried that case and stopped it undecided after 5.5 minutes). The same miter with the compare stuck at 0 instead gave a difference at step 7, so the check does
see a lost write.

The other five survivors could be reached, and two cases were added for them. They run after existing cases, so
the run count stays at twelve.

==================  ==================  =========================================================================
case                runs after          content
==================  ==================  =========================================================================
``pair_edges``      ``collection``      every frame pair of a collection hit on its own, the highest pair 15 and
                                        16 above the lowest, every frame height from 1 to 200 with its edge pair
                                        inside and the next pair outside, and channels 96 to 127 under rolls of
                                        one to three ticks at each slot phase
``half_flags``      ``stamp_wrap``      every U and V channel voted across one half, across two halves with
                                        aliased stamps (even and odd channels in separate ticks), and one tick
                                        across a half, with the other plane dead so that every hit gives a
                                        candidate
==================  ==================  =========================================================================

The previous-half flag mutants survived because the all-channel section of ``stamp_wrap`` marks every induction
channel dead, and dead-channel words are not hits, so that section gives no candidate at all. The case is unchanged.

Each survivor was planted by hand in a copy of ``rtl`` under ``/tmp`` and the bench was built on it as sign-off
builds it, and also run in the simulator through ``SIMULATE`` of ``tools/sim.mk``. Both gave the same first
mismatches.

==============================================  ===============  ============================================
planted mutant                                  failing run      first mismatch
==============================================  ===============  ============================================
``height[1]`` stuck at 0 for pair 30            ``pair_edges``   word 2998: candidate expected, marker got
``highest_set`` bit 1 inverted, group 9         ``pair_edges``   word 2288: ``more 0`` expected, ``more 1`` got
pair 32 stuck at 0 in ``|group_any``            ``pair_edges``   word 163: candidate expected, marker got
previous flag of U 109 stuck at 1               ``half_flags``   word 758: ``vote 4`` expected, ``vote 6`` got
previous flag of U 197 not shifted              ``half_flags``   word 398: ``vote 5`` expected, ``vote 4`` got
``s4_pointer`` compare stuck at 1 (slot 2)      none             every run passes
==============================================  ===============  ============================================

Sign-off on commit b7a89e5, with ``--only design,bench,coverage,mutants -j 4``::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 35 s
    PASS  coverage     3 of 3 items passed, 42 s
    PASS  mutants      2 of 2 items passed, 207 s
            note: survivor 106 (control): rtl/trg_hit_window.sv:287: 's4_pointer == 2'(k)' stuck at 1 in ...

==============================  ==============  ==============
figure                          e8b425f         b7a89e5
==============================  ==============  ==============
mutants caught, all             26 of 30        30 of 30
mutants caught, control         18 of 20        19 of 20
simulation of all runs          2.1 s           2.7 s
``collection`` run              0.06 s          0.38 s
``stamp_wrap`` run              0.10 s          0.18 s
==============================  ==============  ==============

The sample held the pointer mutant in both runs. The bench check took 22 s before and 35 s after, most of it the
build, whose time varied with the machine's load. Lines are 100% and branches 99.7% covered, and coverage was not run
before the change. The gate-level runs, the lock check and the rest of sign-off were not run, and no layout was
touched. The property check is not part of the project, and sign-off still reports the pointer mutant as a survivor.
