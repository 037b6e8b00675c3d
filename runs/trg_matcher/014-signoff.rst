Whole sign-off of the partition
===============================

The whole sign-off of ``trg_matcher`` ran on the layout of run 013 (RTL of commit 1870728) at commit 818a4c6, with
six cores, in 12.4 minutes. It ended in SIGNOFF PASS, and its figures are in ``runs/signoff.csv``.

::

    PASS  slack        39 of 39 items passed, 196 s
    PASS  drc          3 of 3 items passed, 634 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          11 of 11 items passed, 648 s
    PASS  ir           2 of 2 items passed, 679 s
    PASS  mutants      2 of 2 items passed, 745 s
    figures: ... synth_cells=36350 cell_area_um2=7.9827e+05 power_mw=27.722 setup_slack_ns=0.069808 hold_slack_ns=0.069346
    SIGNOFF PASS trg_matcher: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================  ==============
figure                        run 014
============================  ==============
setup slack, worst mode       +0.070 ns
hold slack, worst mode        +0.069 ns
cell area                     798,270 um2
power, workload               27.7 mW
coverage                      pass (90% bars)
mutants                       pass, one survivor
============================  ==============

The kit's extra DRC rules and the density rules were not run, as the configuration states. The SRAMs are black boxes
in DRC and LVS. The surviving mutant inverts a slot pointer compare in the hit window (``s4_pointer``), which the bench
has not yet been shown to reach.
