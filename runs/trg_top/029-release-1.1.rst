Run trg_top/029: the top's ECO in the clean make signoff of release 1.1
=======================================================================

In the clean run of commit 6ee976e (run trg_matcher/031), ``make signoff SIGNOFF_FLAGS=--release`` built the top of
release 1.0 and its functional and coupling ECO (layout R12 of run trg_top/028, with the same figures in the final
stage's log as the work build), and ran ``signoff run signoff/trg_top_eco.toml -j 6 --release``, which is this run.
It passed every check, the ``[frozen]`` check against the 1.0 layout and the record check against
``runs/signoff.csv`` among them, with ``release: true``::

    PASS  frozen       7 of 7 items passed, 1371 s
    PASS  lvs          12 of 12 items passed, 1574 s
    PASS  mutants      2 of 2 items passed, 2316 s
    PASS  drc          3 of 3 items passed, 2693 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trg_top_eco: 32 passed; not applicable: rebuilt, faults

=======================================  ==========================
figure                                   this run
=======================================  ==========================
setup, func, slow                        +0.070 ns
hold, func, fast                         +0.032 ns
hold, shift, fast                        +0.014 ns
cells after synthesis                    17,761
cells added, removed, resized, moved     14,393, 11,938, 142, 104
nets rerouted                            33,939
cell area                                598,389 um2
power, with the partitions               144.8 mW
IR drop VDD / VSS                        0.111% / 0.155%
hits per tick, sustained                 75
last hit of a tick to its primitive      21 cycles
mutants, all / control                   90% / 90%
=======================================  ==========================

The mutant survivors are 2, 8, 23, 91 and 98, as in run trg_top/027. An earlier clean run of commit 5f87b8c, on
layout R11, also passed the top's sign-off with ``--release`` (32 checks). Its ``make signoff-own`` was stopped, since
R11's hold cells took 2.12% of the cell area.

The same clone, moved to commit 6486b98 (which adds ``ECO_TOP_RESET_CHAINS``, default 0), rebuilt the top's final
stage, and its final DEF had the same sha256 as in this run (6eaba8d8...), so later commits still build release 1.1
by default.
