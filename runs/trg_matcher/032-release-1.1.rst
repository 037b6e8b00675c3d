Run trg_matcher/032: the partition's ECO in the clean make signoff of release 1.1
=================================================================================

A clean clone of commit bf65f4d, with an empty build folder and an empty home, ran ``make signoff
SIGNOFF_FLAGS=--release`` in 83 minutes. It built the partition of release 1.0 from synthesis to the filled stream,
then the partition's coupling ECO on that layout, and ran ``signoff run signoff/trg_matcher_eco.toml -j 6 --release``,
which is this run. The ECO's DEF has the same sha256 as that of the first release 1.1 run (run trg_matcher/031). The
run passed every check with the lock compared and ``release: true``::

    PASS  frozen       8 of 8 items passed, 301 s
    PASS  drc          3 of 3 items passed, 827 s
    PASS  lvs          11 of 11 items passed, 909 s
    PASS  mutants      2 of 2 items passed, 979 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trg_matcher_eco: 31 passed; not applicable: rebuilt, levels, faults

=======================================  ==========================
figure                                   this run
=======================================  ==========================
setup, func, slow                        +0.167 ns
recovery, shift, slow                    +0.030 ns
hold, fast                               +0.058 ns
cells added, removed, resized, moved     1,679, 701, 80, 61
nets rerouted                            3,983
cell area                                982,314 um2
power                                    32.48 mW
IR drop VDD / VSS                        0.036% / 0.033%
hits per tick, sustained                 75
hit to fourth candidate                  11 cycles
mutants, all / control                   100% / 95%
=======================================  ==========================

The top's sign-off and the own checks of the same run are in run trg_top/034.
