Run trg_matcher/034: release 2.0's partition in the clean release run
======================================================================

A fresh clone of commit c6b46e6 with an empty build folder and an empty HOME ran ``make signoff
SIGNOFF_FLAGS=--release`` in 87 minutes. It built the partition from the RTL to the filled stream and its views, and
ran ``signoff run signoff/trg_matcher.toml -j 6 --release``, which is this run. The final DEF has the same sha256 as in
the work build of run trg_matcher/033 (80dcf2b1...). Every check passed, the record check against
``runs/signoff.csv`` included, with ``release: true``::

    PASS  gatesim      24 of 24 items passed, 819 s
    PASS  lvs          11 of 11 items passed, 863 s
    PASS  mutants      2 of 2 items passed, 969 s
    PASS  drc          3 of 3 items passed, 1124 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trg_matcher: 30 passed; not applicable: frozen, rebuilt, levels, faults

=======================================  ==========================
figure                                   this run
=======================================  ==========================
setup, func, slow                        +0.047 ns
hold, worst                              +0.018 ns
cells after synthesis                    51,663
cell area                                991,014 um2
power                                    33.1 mW
IR drop VDD / VSS                        0.030% / 0.039%
mutants, all / control                   100% / 95%
hold cells                               0.18%
row utilization                          78.6% (band 78%, listed)
Metal2 density with fill                 35.08%
worst reset net                          0.478 of the supply (2 nets over, listed)
=======================================  ==========================

The mutant survivor is 106, the slot pointer that ``make formal-slot-pointer`` proves. The setup and hold margins are
below release 1.0's +0.170 and +0.056 ns and the plan's aim.
