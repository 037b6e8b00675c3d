Slot-pointer proof from any equal start
=======================================

The survivor of the partition's mutant check forces the pointer compare of slot 2, group 3 of the hit window to 1
(``s4_pointer == 2'(k)`` in ``g_slot[2].g_group[3].group_set`` of ``rtl/trg_hit_window.sv``). Run 024 proved that
it leaves the fire bits of group 3 unchanged, but only with the flops without a reset started at 0 in both copies.
With equal free start values the proof was stopped undecided after 5.5 and 9 minutes. ``make formal-slot-pointer``
now proves the survivor from any equal start state, with ``fire`` and ``recent`` compared in full, in about a minute.
The RTL is unchanged.

Proof
-----

The miter and ``plant.py`` are those of run 024. The hit window's original and the copy with the compare stuck at 1
are driven by the same inputs, reset is held in the first clock cycle, and every input is free afterwards, clock,
reset and ``scan_en`` included. No initial value is set to 0 any more. In the first solver step the miter assumes
that both copies hold the same values in every register and clock-gate latch that reaches ``fire`` and ``recent``,
and these values are free. The SystemVerilog reader has no ``$initstate``, so a small Verilog module
(``tests/formal/slot_pointer/initial_step.v``) gives the first step.

=======================================================  ==========  ============================================
state assumed equal at the start                         reset       bits in each copy
=======================================================  ==========  ============================================
``same_tick``, ``behind``, ``step``                      none        4
``s4_pointer``, ``s4_channel``                           none        12
``started``, ``had_last``, ``tick_now``, ``pointer``     async       20
``s4_set``                                               async       1
slot masks, 3 slots of 20 groups                         async       1,920
latches of the p4 gate and of the 60 slot gates          none        61
=======================================================  ==========  ============================================

This list is the whole cone of the compare. The models of both tasks hold no other flop or latch of the hit window
(2 times 2,018 bits, and the miter's ``first_cycle``). A register left off the list would only make the start more
general.

The proof is a k-induction (``smtbmc yices``, ``mode prove``, ``depth 2``) with seven invariants, which the task
``survivor`` reads with ``-DINVARIANTS``. They are asserted in every step, so the prover proves them together with
the compare. Group 3 is bits 96 to 127 of the slot masks.

==================================================================  ==========================================
invariant                                                           why it holds
==================================================================  ==========================================
the control registers and the p4 gate's latch are equal             same logic, same inputs
every slot group other than slot 2, group 3, and its gate's         the mutant changes only that group's
latch, are equal                                                    enable
``pointer`` is never 3                                              the roll keeps it in 0 to 2
``s4_set`` implies ``s4_pointer == pointer``                        the word that sets ``s4_set`` loads both
                                                                    from ``pointer_next``
the original's group 3 of slot 2 is within the mutant's             the mutant only adds writes
a bit held only by the mutant in slot 2 is held by the original     a roll clears the oldest slots first, and
in a slot written later (slot 0 when the pointer is 0, slot 0 or    the extra bit was written together with
1 when it is 1, none when it is 2)                                  the same bit of the newest slot
``fire`` and ``recent`` equal                                       the property
==================================================================  ==========================================

The invariants are 1-inductive: the induction succeeded at its first step. The task ``lost_write`` plants the
compare stuck at 0, reads the same miter without the invariants and runs a bounded check of 20 steps, so that its
counterexample must fail the compare of ``fire`` and ``recent`` and not an invariant. The target now also fails if
the log names no failed assertion of ``lost_write`` in ``miter.sv``.

Commands and results
--------------------

Every run used 2 solver processes at most, on the shared machine (load average 1 to 10). Group 3 is the compare of
``fire[127:96]`` alone, as in run 024.

==  ================================================  ==============  ============================================
#   run                                               result          time (wall)
==  ================================================  ==============  ============================================
1   old target at 7d7620e, zero start, group 3, PDR   PASS, FAIL      103 s (PDR 84 s), 26 s
                                                      at frame 7
2   any start, invariants, group 3, ``abc pdr``       undecided       stopped at the 900 s time-out in frame 5
3   same, ``smtbmc yices``, ``depth 20``              PASS            488 s, induction 23 s, base case to step 20
                                                                      the rest
4   same, ``depth 2``                                 PASS            33 s
5   ``fire`` and ``recent`` in full, ``depth 2``      PASS            61 s
6   stuck at 0 with the invariants, ``depth 20``      FAIL at step 7  80 s, an invariant fails first
7   target at 596175b, first run                      PASS, FAIL      55 s, 72 s, target 72 s
                                                      at step 7
8   target at 596175b, second run                     PASS, FAIL      72 s, 91 s, target 92 s
                                                      at step 7
9   ``fire`` and ``recent`` in full, no invariants,   undecided       stopped at the 240 s time-out in frame 2
    ``abc pdr``
10  model of run 9, ABC's ``dprove``                  undecided       stopped at 600 s, no output after its first
                                                                      BMC pass (10 frames)
11  every output of the module as well, ``depth 2``   undecided       base case passed, induction stopped at the
                                                                      600 s time-out
12  model of run 11, ABC's ``dprove``                 undecided       stopped at 600 s, no output after its first
                                                                      BMC pass (3 frames)
==  ================================================  ==============  ============================================

Runs 2 and 3 ran side by side, and so did 4 and 5. Runs 9 to 12 overlapped in pairs. Runs 7 and 8 are
``make formal-slot-pointer FORMAL=/tmp/<folder>`` from ``/work/main``. From the ``sby.log`` of run 8::

    [slot_pointer_survivor] engine_0.induction: ##   0:00:01  Trying induction in step 1..
    [slot_pointer_survivor] engine_0.induction: ##   0:00:57  Temporal induction successful.
    [slot_pointer_survivor] summary: successful proof by k-induction.
    [slot_pointer_survivor] DONE (PASS, rc=0)
    [slot_pointer_lost_write] summary:   failed assertion slot_pointer_miter._witness_.check_63944 at miter.sv:129.5-129.43 step 7
    [slot_pointer_lost_write] DONE (FAIL, rc=0)
    formal-slot-pointer: survivor proved, lost write fails with a counterexample

Line 129 of ``miter.sv`` is the compare of ``fire``. The target stays in ``make ci`` as ``ci-formal``. It took 72 s
and 92 s, against 55 s for the zero-start check in run 024 and 103 s in run 1, and the bounded check of
``lost_write`` now ends last. Run 2 shows that the invariants alone do not help PDR, and run 3 that the base case,
not the induction, made the first k-induction slow.

Checks on bad inputs
--------------------

These ran on copies of the target's files from runs 7 and 8, with the change in the first column.

==================================================  =========  ===================================================
change                                              result     what failed
==================================================  =========  ===================================================
stuck-at-0 copy in place of the stuck-at-1 copy     UNKNOWN    induction, at the invariant that the mutant's slot
                                                    (58 s)     2 holds the original's
the invariant on ``s4_set`` removed                 UNKNOWN    induction, at the extra-bit invariant and the
                                                    (34 s)     compare of ``fire``
reset in the first cycle not assumed (bounded       FAIL at    compare of ``fire``
check of 10 steps, no invariants)                   step 1
                                                    (65 s)
==================================================  =========  ===================================================

Neither UNKNOWN leaves a PASS status, so the target reports the survivor as not proved, as it does for a time-out
or a crash. The last case shows why the reset cycle is part of the proof. Its counterexample starts both copies with
``s4_set`` at 1, ``s4_pointer`` at 3 and ``s4_channel`` at 111 (group 3). The original writes no slot, since no slot
has pointer 3, and the mutant writes slot 2. After a reset ``s4_set`` is 0 until a word passes p3, and that word
also loads ``s4_pointer`` with a value from 0 to 2.

Proved and not proved
---------------------

Proved: from any start values that are equal in both copies, followed by one reset cycle and free inputs, the
mutant's ``fire`` and ``recent`` equal the original's in every step. The zero start of run 024 is one such start,
so the new proof replaces the old one in the target. Because the slots reach the rest of the hit window only through
``fire`` and ``recent``, and the rest of the two copies is the same logic with the same inputs, the module's outputs
are equal as well. That last step is reasoned and not proved.

Run 11 tried to prove that step. Its miter also compared every output of the module, with every other register
and gate latch of the window assumed equal at the start and asserted equal, and it stayed undecided, as did ABC's
``dprove`` on it (run 12) and on the miter of fire and recent without invariants (run 10).

Not covered:

* The proof is on the RTL, with the simulator's model of the kit's clock gate (``tb/sg13g2_slgcp_1.sv``), and not
  on the netlist.
* A start without a reset cycle, where the mutant is visible (above).
* Sign-off's mutant check does not read this result and still counts the mutant as a survivor.
* ``tools/README.rst`` still names ABC's PDR as the prover of this check, and ``runs/runs.csv`` has no row for
  this run.
