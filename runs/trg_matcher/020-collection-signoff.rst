First sign-off of the collection-hit partition
==============================================

The partition RTL with crossings completed by a collection hit (commit 97c67b1 and the fixes after it, RTL tree of
8c37e91) was laid out in the project's flow of commit a430bdc (``make final-trg_matcher fill-trg_matcher THREADS=8``), filled
with the script of commit 4a8a386, and given its whole sign-off (``signoff run signoff/trg_matcher.toml -j 6``). The layout is the one of the trial in run 019.

The first fill left Metal2 at 34.03% of the partition against the kit's 35% global minimum. The fill script's Metal2
and Metal3 squares were 4 um at the rule table's 0.6 um fill-to-fill space. The kit's deck checks that space at
0.42 um (M2Fil.b, M3Fil.b), and with 5 um squares at that space Metal2 reached 35.39% and Metal3 36.31%. Metal2
straps of 4 um under the TopMetal1 straps were also tried, in a build folder of their own. They gave 12.1% of the
area in Metal2, but placement then failed (DPL-0036 on 10,701 cells) and the placer's routing estimate rose from 1.47
to 1.76 of capacity in the worst 5% of vertical edges, so they were dropped.

Sign-off failed three groups::

    FAIL  structure    6 of 7 items passed
            fail listed: 1 [[allow]] names that match no finding: unread_input hit_data[12]
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.30834 ns (at least 0), u_window.s4_height[4]$_DFF_P_/Q to
            u_window.s5_assisted[5]$_DFF_P_/D; 309 of 15485 endpoints miss, by 34 ns in all
    FAIL  record       13 of 19 items passed

DRC with the density rules, LVS, antennas, IR drop, equivalence, the RTL match, gate-level simulation, coverage and
mutants passed. The structure item was the allowance for ``hit_data[12]``, which the join flag now reads. The record
compared against the figures of the RTL before the change.

The flow had reported +0.021 ns after the route, timed on the kit's nominal extraction. At sign-off's capacitance (12%
more at the slow corner) the repair on extracted wires had started from -0.699 ns, kept one round at -0.704 ns and
stopped, since it routed a round only for a large gain. The new paths run from the frame height and the dead-channel
masks through the pair test of a collection hit, with weak gates on long wires (a ``sg13g2_nand2_1`` driving 117 fF
took 1.09 ns). Three changes were tried on the route stage, each judged by the slow corner at sign-off's capacitance
after the route.

================================================  ==============  ==============  ==============
route stage                                       slow setup      cells           logic rows
================================================  ==============  ==============  ==============
as signed here                                    -0.308 ns       61,281          76.4%
setup margin of 0.4 ns at global route            -1.087 ns (1)   62,022          77.0%
setup margin of 0.7 ns at global route            -0.629 ns (1)   64,523          78.3%
estimates at sign-off's capacitance               -0.331 ns       65,593          79.4%
repair for every gain, 3 rounds                   -0.218 ns       61,297          76.5%
repair for every gain, 12 rounds (run 021)        +0.121 ns       see run 021     see run 021
================================================  ==============  ==============  ==============

(1) after the repair at global route, on the global routes' estimate; these runs were stopped there.

The margins and the larger estimate made the repairs before routing crowd the rows, and the routed paths came out
longer. Repair on extracted wires for every gain gained about 0.035 ns a round, and was given 12 rounds.
