Top in the clean make signoff, release 1.0
==========================================

A clean clone of commit 705ff15, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release``. After the
partition's run (trg_matcher/025) it built the top from synthesis through the ECO stage to the filled stream, ran
``signoff run signoff/trg_top.toml -j 6 --release``, which is this run, and then ``make signoff-own``. The top's
layout came out the same as that of run 018 (``trg_top.def`` and the routed netlist have the same sha256). The run
passed every check with the lock compared::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 195 s
    PASS  gatesim      24 of 24 items passed, 592 s
    PASS  lvs          12 of 12 items passed, 1345 s
    PASS  mutants      2 of 2 items passed, 2230 s
    PASS  drc          3 of 3 items passed, 2518 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trg_top: 31 passed; not applicable: frozen, rebuilt, faults

The report gives ``release: true``.

=======================================  ==========================
figure                                   this run
=======================================  ==========================
setup, func, slow                        +0.168 ns
hold, func, fast                         +0.040 ns
hold, shift, fast                        +0.020 ns
cells after synthesis                    17,319
cells placed                             26,114
cell area                                574,190 um2
power, of it in macros                   144.7 mW, 132.1 mW
IR drop VDD / VSS                        0.118% / 0.151%
hits per tick, sustained                 75
last hit of a tick to its primitive      21 cycles
bench, 12 runs                           35.8 s
mutants, all / control                   86.7% (26 of 30) / 85% (17 of 20)
=======================================  ==========================

With the half-flag stimulus in the window run (run 020), the mutant check now catches ``p1_join`` stuck at 0 and
``shift_half`` stuck at 0, which survived run 019. Seven survivors remain: the merger's ``head_present`` reset, the
hit window's ``roll_clear[2]`` in one group, the emitter entry on the inverted clock and the reset bypass in the full
draw, and ``s7_write``, the aligner's ``keep`` and ``shift_half`` inverted in the control draw. The sign-off names
each change in the logic of one group of one partition (``g_slot[2].g_group[15].bits``,
``g_plane[0].g_group[0].previous_bits``), while the copies of run 020 changed the whole line in that partition. That
is a likely reason why the window run catches those copies and not ``roll_clear[2]`` and ``shift_half`` inverted
here. It was not checked further. The density rules ran with the
DRC deck. The kit's extra rules did not run, since the run is a release of over 10,000 cells.
