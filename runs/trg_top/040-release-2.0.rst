Run trg_top/040: release 2.0's top in the clean release run
============================================================

In the clean run of commit c6b46e6 (run trg_matcher/034), ``make signoff SIGNOFF_FLAGS=--release`` built the top from
the RTL through the fix stage to the filled stream, with the same final DEF as the work build (49a819a0...), and ran
``signoff run signoff/trg_top.toml -j 6 --release``, which is this run. Every check passed with ``release: true``::

    PASS  gatesim      24 of 24 items passed, 787 s
    PASS  lvs          12 of 12 items passed, 1235 s
    PASS  mutants      2 of 2 items passed, 2144 s
    PASS  drc          3 of 3 items passed, 2521 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_top: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff-own`` then ran to its end in the same run: flat timing passed in both modes at both corners, the hand-off
read-back passed all four reports within 2 ps, and the clock report, hold area, scan shift and reset check passed. The
coupling check and utilization were open by ``signoff/pending``::

    trg_matcher/coupling-check: OPEN, 2 item(s) listed in signoff/pending: reset_coupling_buffer_117_net28518 spare_24_tiehi_net
    trg_top/coupling-check: OPEN, 2 item(s) listed in signoff/pending: presetn rst_n
    trg_matcher/utilization: OPEN, listed in signoff/pending (utilization trg_matcher: FAIL: 78.6% is above 78%)
    trg_top/utilization: OPEN, listed in signoff/pending (utilization trg_top: FAIL: 73.4% is above 70%)

=======================================  ==========================
figure                                   this run
=======================================  ==========================
setup, func, slow                        +0.137 ns
hold, worst                              +0.043 ns
cells after synthesis                    19,714
cell area                                634,142 um2
power, with the partitions               149.1 mW
IR drop VDD / VSS                        0.152% / 0.115%
hits per tick, sustained                 75
last hit of a tick to its primitive      21 cycles, 23 for a crowded tick
mutants, all / control                   90% / 90%
hold cells, top / partition              1.69% / 0.18%
row utilization, top / partition         73.4% / 78.6%
worst reset net, top / partition         0.685 / 0.478 (4 nets over, listed)
worst other reset net, top / partition   0.348 / 0.398
=======================================  ==========================

The mutant survivors are 2, 8, 23, 91 and 98, as in run trg_top/023. The flat figures of this layout are in
``runs/trg_top/040-flat-figures.rst``, written in the same clone by ``make flat-figures FLAT_FIGURES_RUN=trg_top/040``:
insertion 2.913 and 1.268 ns, skew 0.417 and 0.207 ns and taps within 9 and 4 ps at the slow and fast corners, worst
flat setup +0.074 ns (func, slow) and hold +0.018 ns (func, fast), worst boundary hold +0.169 ns. The README's layout
picture was made there by ``make doc/layout.png PICTURE_GDS=build/trg_top/final/trg_top.gds``. Release 2.0 is
signed off by both sign-offs, with the four coupling nets and both utilizations open in ``signoff/pending``.
