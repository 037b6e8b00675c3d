Property check of the slot-pointer survivor
===========================================

The survivor of the mutant check forces the pointer compare of slot 2, group 3 of the hit window to 1
(``s4_pointer == 2'(k)`` in ``g_slot[2].g_group[3].group_set``, line 287 of ``rtl/trg_hit_window.sv``). Run 022
showed it unobservable with a property check outside the project. The check is now part of the project as
``make formal-slot-pointer`` (``flow/formal.mk``, ``tests/formal/slot_pointer``), and it ran at commit b32b9f6 as
``make ci-formal CI=<own build folder> THREADS=4``. At each run ``plant.py`` writes the original hit window and two
mutants of it from the committed RTL into the build folder, with the fire and recent masks brought out as ports. The
miter drives both copies from the same inputs, holds reset in the first cycle and asserts in every later cycle that
fire bits 96 to 127 agree. The clock gates are the RTL wrapper and the simulator's model of the kit's cell
(``tb/sg13g2_slgcp_1.sv``), and the clock is free as well (multiclock).

Every input of the hit window is free after the first cycle, reset and ``scan_en`` included. Run 022 held ``dead``,
``frame_height``, ``s3_peak``, ``s3_plane_v``, ``s3_index``, ``s3_channel_invalid``, ``output3`` and ``scan_en`` at 0.
Freed, the proof took about as long (46 s against 50 s tied, run side by side), since none of them reaches the slots.
The flops without a reset start at 0 in both copies. With any start values that are equal in both copies, assumed on
the five unreset registers that reach the slots and on the latches of the slot and p4 clock gates, the proof was still
open after 5.5 minutes and was stopped, so that form is not in the check. Run 022 reports a proof in that form as
well, which was not repeated here.

The slots are read only through ``fire``, the OR of the three slots, and ``recent``, the slots other than the
pointer's on channels 240 to 639. Group 3 is bits 96 to 127, which ``recent`` does not hold, so ``fire[127:96]`` is the
one slice that the mutant can reach, and only the crossings read it (as collection fire). The module's outputs are
therefore not compared. Two wider miters were tried and stopped undecided after 534 s each, one with ``fire`` and
``recent`` compared in full (PDR at frame 4) and one with every output of the module compared as well (frame 10).

The task ``lost_write`` plants the same compare stuck at 0, so a hit on channels 96 to 127 is never written to slot 2.
It must fail, and it did, with a counterexample trace. The target was also seen to fail on a bad survivor: with the
stuck-at-0 copy in place of the stuck-at-1 one, the survivor task ended in FAIL, and the target's status check reports
the survivor as not proved. A time-out (600 s a task), a crash or an undecided result leaves no PASS status and fails
the target in the same way. From ``sby.log``::

    [slot_pointer_lost_write] engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 7.  Time =     5.70 sec
    [slot_pointer_lost_write] DONE (FAIL, rc=0)
    [slot_pointer_survivor] engine_0: Property proved.  Time =    23.74 sec
    [slot_pointer_survivor] DONE (PASS, rc=0)

==============  ===================  ========  ========  ===================================
task            compare of slot 2,   expected  result    time (wall, solver)
                group 3
==============  ===================  ========  ========  ===================================
``survivor``    stuck at 1           PASS      PASS      54 s, proved by PDR in 23.7 s
``lost_write``  stuck at 0           FAIL      FAIL      40 s, counterexample at frame 7
==============  ===================  ========  ========  ===================================

The two tasks run at once as two solver processes (SBY 0.68, engine ``abc pdr``), and the target took 55 s in all. It
is part of ``make ci`` as ``ci-formal``, which runs before the function and layout checks. An earlier run of the same
files found the counterexample at frame 9, since PDR does not give the shortest trace.

==============================  ==============================  =============================
figure                          run 022 (outside the project)   this run
==============================  ==============================  =============================
free inputs                     tick and hit inputs             all 21, after the reset cycle
unreset flops at start          0, and any equal values         0 in both copies
compared                        ``fire[127:96]``                ``fire[127:96]``
survivor                        PASS, 33 s                      PASS, 54 s
compare stuck at 0              FAIL at step 7                  FAIL at frame 7
in ``make ci``                  no                              yes
==============================  ==============================  =============================

The proof is on the RTL and not on the netlist. Sign-off's mutant check does not read this result and still reports
the mutant as a survivor. The equivalence checker did not read the hit window's SystemVerilog, and the check was not
attempted with it further. ``runs/runs.csv`` was not updated.
