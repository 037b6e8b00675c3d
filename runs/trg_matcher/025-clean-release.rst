Partition in the clean make signoff, release 1.0
================================================

A clean clone of commit 705ff15, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release``. It built
the partition from synthesis to the filled stream and then ran ``signoff run signoff/trg_matcher.toml -j 6
--release``, which is this run. The layout came out the same as that of run 021 (``trg_matcher.def`` and the routed
netlist have the same sha256), and the run passed every check with the lock compared::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 1138 s
    PASS  drc          3 of 3 items passed, 1228 s
    PASS  mutants      2 of 2 items passed, 1275 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS trg_matcher: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report gives ``release: true``.

=======================================  ==========================
figure                                   this run
=======================================  ==========================
setup, func, slow                        +0.170 ns
hold, shift, fast                        +0.056 ns
cells after synthesis                    51,663
cells placed                             61,854
cell area                                973,264 um2
power                                    32.48 mW
IR drop VDD / VSS                        0.036% / 0.033%
hits per tick, sustained                 75
hit to fourth candidate                  11 cycles
mutants, all / control                   100% (30 of 30) / 95% (19 of 20)
=======================================  ==========================

The control draw's survivor is again the slot-pointer compare, which run 024 proves has no effect on the fire bits
it drives. The mutant check itself found three mutants of the full draw and one of the control draw equivalent. The
density rules ran with the DRC deck. The kit's extra rules did not run, since the run is a release of over 10,000
cells. The last check ended 1275 s into the run.
