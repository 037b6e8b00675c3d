Run trg_matcher/030: sign-off of the partition's coupling ECO
=============================================================

The partition's coupling ECO of run 028 (``make eco-trg_matcher`` at commit 587dc38, in the work build) was judged
whole by ``signoff run signoff/trg_matcher_eco.toml -j 6``, the configuration with release 1.0's locked limits and a
``[frozen]`` table against the 1.0 routed DEF. Release bars (``--release``) were not applied.

The first whole run passed 30 checks and failed only ``record``, since ``runs/signoff.csv`` had no row for
``trg_matcher_eco``. The second, with ``--record``, wrote its 17 figures and ended::

    SIGNOFF PASS trg_matcher_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=========================================  ================  ================
figure                                     release 1.0 (025) ECO (this run)
=========================================  ================  ================
setup slack, worst mode and corner         +0.170 ns         +0.030 ns (shift, slow)
setup slack, func slow                     +0.170 ns         +0.167 ns
hold slack                                 +0.056 ns         +0.058 ns
placed cells                               61,854            62,832
cell area                                  973,264 um2       982,314 um2
utilization                                77.2%             81.6%
IR drop                                    0.036%            0.036%
mutants, all and control                   100%, 95%         100%, 95%
cells added, removed, resized, moved       -                 1,679, 701, 80, 61
nets rerouted                              -                 3,983
=========================================  ================  ================

The shift-mode setup slack fell to +0.030 ns on the ``rst_n`` path through the reset bypass, which gained split
buffers against its 5 ns bound (run 028). DRC, LVS, antennas, density and the grid pass. The slot-pointer survivor
(106) is still a survivor of sign-off's mutant check, although it is proved (run 029).

Not run: the release bars, and a clean ``make signoff``; the top has not been judged against this partition.
