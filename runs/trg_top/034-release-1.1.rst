Run trg_top/034: release 1.1, signed off
========================================

In the clean run of commit bf65f4d (run trg_matcher/032), ``make signoff SIGNOFF_FLAGS=--release`` built the top of
release 1.0, its functional and coupling ECO with the reset chains and gap feeds (layout R14 of run trg_top/032, whose
final DEF has the same sha256 as in the work build), and ran ``signoff run signoff/trg_top_eco.toml -j 6 --release``,
which is this run. It passed every check, the ``[frozen]`` check against the 1.0 layout and the record check against
``runs/signoff.csv`` among them, with ``release: true``::

    PASS  frozen       7 of 7 items passed, 1067 s
    PASS  lvs          12 of 12 items passed, 1277 s
    PASS  mutants      2 of 2 items passed, 1994 s
    PASS  drc          3 of 3 items passed, 2254 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trg_top_eco: 32 passed; not applicable: rebuilt, faults

``make signoff-own`` then passed in the same run: flat timing in both modes at both corners, the clock report, hold
area, utilization, scan shift, the reset check at both levels, the coupling check at both levels and the hand-off
read-back of all four reports::

    coupling check: PASS, 2529 reset nets at most 0.392 of the supply against 0.40, 1516 clock nets none thrown
    coupling check: PASS, 1300 reset nets at most 0.364 of the supply against 0.40, 1356 clock nets none thrown
    ports: 793 figures of single ports in the layout tool, largest gap -0.0001 at input_setup apb_pwdata[22]
    readback func slow: pass, every judged figure within 0.002 ns (* shown only)

=======================================  ==========================
figure                                   this run
=======================================  ==========================
setup, func, slow                        +0.083 ns
hold, func, fast                         +0.038 ns
hold, shift, fast                        +0.013 ns
cells after synthesis                    17,761
cells added, removed, resized, moved     14,406, 11,938, 142, 105
nets rerouted                            33,966
cell area                                598,975 um2
power, with the partitions               144.8 mW
IR drop VDD / VSS                        0.111% / 0.155%
hits per tick, sustained                 75
last hit of a tick to its primitive      21 cycles
mutants, all / control                   90% / 90%
hold cells, top / partition              1.68% / 0.23%
row utilization, top / partition         69.3% / 77.9%
worst reset net, top / partition         0.364 / 0.392 of the supply
=======================================  ==========================

The mutant survivors are 2, 8, 23, 91 and 98, as in run trg_top/029. The flat figures of this layout are in
``runs/trg_top/034-flat-figures.rst``, written in the same clone by ``make flat-figures FLAT_FIGURES_RUN=trg_top/034``,
and the README's layout picture was made there by ``make doc/layout.png
PICTURE_GDS=build/eco/trg_top/final/trg_top.gds``.

The flat skew at the slow corner is 0.500 ns, against 0.439 ns in release 1.0. The latest arrival is at
``u_aligner0.u_fifo.count[0]``, behind the same clock buffers as in 1.0. Its late clock arrival rises from 2.66 to
2.74 ns because the ECO's routes lengthened the top's trunk nets (``clknet_leaf_0_clk_top`` 1,059 to 1,092 um,
``clknet_leaf_19_clk_top`` 1,586 to 1,610 um) and added capacitance on them (``clknet_0_clk_top`` 0.27 to 0.29 pF on a
shorter wire). The lengths were read in the layout tool and the arrivals and capacitances in the open timer, on both
layouts.
