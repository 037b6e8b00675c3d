Run trg_top/028: SRAM data slew and a second coupling step in the top's ECO
===========================================================================

A clean clone of commit 69be38e, with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release``. It built
both levels of release 1.0, the partition's ECO and the top's ECO layout R9 (run trg_top/025) again, with the same
figures in the final stage's log as the work build had. The partition's ECO passed its whole sign-off (SIGNOFF PASS,
31 checks, ``release: true``). The top's failed two of 32 checks::

    FAIL  electrical   17 of 19 items passed, 133 s
            fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_rec_sram0.u_sram/A_DIN[43] 0.385 ns (at most 0.38)
            fail slew/shift/fast_1p32V_m40C: 1 pins over; worst u_rec_sram0.u_sram/A_DIN[43] 0.385 ns (at most 0.38)
    PASS  lvs          12 of 12 items passed, 1103 s
    PASS  mutants      2 of 2 items passed, 1927 s
    PASS  drc          3 of 3 items passed, 2235 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for trg_top_eco: run once with --record, and commit it
    SIGNOFF FAIL trg_top_eco (not signed off): 30 passed; failed: electrical, record; not applicable: rebuilt, faults

LVS passed with the partition's stream from the same run, so the LVS error of R7 (run trg_top/025) came only from
the partition's stream written again after its sign-off.

Slew at the SRAM data pins
--------------------------

The final stage put a buffer near each pin that its own extraction read over the slew limit. It read A_DIN[43] under
0.38 ns, and sign-off's extraction read it 5 ps over. The stage now treats a pin within 0.02 ns of its limit as over
it (``ECO_TOP_SLEW_MARGIN``). On the new layout (R10) the stage found 10 such pins before its rounds and none after
two, and sign-off's electrical check passed, with the worst fast-corner slew at A_DIN[50], 0.352 ns. The route stage's
stamp no longer includes the final stage's scripts, so a change there reruns the final stage alone (6 minutes).

Second coupling step
--------------------

The cure ran on the estimates before the final route, and brought every reset net but the two ports under its aim of
0.36. On the routed and extracted wires 48 reset nets read over the aim, and 10 over the bar of 0.40. The final stage
now takes the cure a step further on the extracted wires after its rounds (raised drivers, splits of long nets behind
``sg13g2_buf_16``, spacing and upper layers), and takes the step back if it loses setup, hold or limits or brings no
net under the aim. On R11 it left 12 nets over the aim.

================================== =================== ===================
net, share of the supply            R10                 R11
================================== =================== ===================
``rst_n``                          0.722               0.722
``presetn``                        0.707               0.708
``coupling_split_1_net18127``      0.571               under 0.37
``coupling_split_2_net18128``      0.457               0.450
``net9519``                        0.456               under 0.37
``net8421``                        0.431               under 0.37
``net8882``                        0.424               under 0.37
``net5055``                        0.418               under 0.37
``coupling_split_0_net18126``      0.413               under 0.37
``net5040``                        0.413               under 0.37
``coupling_split_4_net18605``      (new)               0.621
``coupling_split_12_net18613``     (new)               0.557
``coupling_split_0_net18601``      (new)               0.551
``_07117_``                        under 0.39          0.486
nets over 0.40                     10                  7
================================== =================== ===================

Figures are from ``make coupling-check-trg_top`` on each layout, whose list of worst nets ends at 0.386 on R10 and at
0.364 on R11. The new splits' nets go round the SRAM band for up to 1,760 um, so those splits moved the excess to the
nets behind the new buffers rather than removing it. ``_07117_`` is the APB reset
synchronizer's test bypass, a ``sg13g2_mux2_1`` that the cure does not raise. Each of the seven stands in
``signoff/pending``.

================================== =================== ===================
figure                              R10                 R11
================================== =================== ===================
setup, stage's own, slow           +0.073 ns           +0.054 ns
hold, stage's own, fast            +0.079 ns           +0.061 ns
setup, sign-off                    +0.101 ns           +0.081 ns
hold, sign-off                     +0.015 ns           +0.013 ns
worst SRAM data slew, fast         0.352 ns            0.367 ns
cell area                          600,040 um2         601,090 um2
``[frozen]`` except list           12,028 cells        12,043 cells
================================== =================== ===================

On R11 (commit 401003e) sign-off's placement, structure, equiv, antenna, parasitics, electrical, corners, slack,
frozen, routing and clocks checks passed (``--only``, in the work build). Its figures for the record check were
written by ``--record`` with design, bench, size, power, slack, routing, sdc, constrained, exceptions, placement and
parasitics, with the partition's sign-off report of the clean run beside it so that the partitions' power is counted
as in a whole run (144.8 mW; without it the run gave 14.9 mW). DRC, LVS, gatesim, mutants and the rest of a whole
sign-off were not run on R11 here. Release 1.1's clean run judges them (run trg_top/029).

Hold cells and the hand-off read-back
-------------------------------------

``make signoff-own`` on R11 failed three checks besides the coupling check::

    hold area trg_top at final: 1171 hold cells and 87 other delay cells of 29019, 12757 um2 of 601091 um2, 2.12% against a limit of 2.0%
    readback shift slow: FAIL: output_setup 26.1213 ns against 26.1152 ns, more than 0.002 ns apart
    readback shift fast: FAIL: output_setup 28.4923 ns against 28.4892 ns, more than 0.002 ns apart

R9 had failed the hold-area check too (2.16%). Of the 1,171 hold cells, 384 were release 1.0's and 787 new, most of
them ``sg13g2_buf_1`` in the logic bands beside the SRAMs. The hold repairs of the rounds on extracted wires had
found no end under their margin in round 1 and one in round 2, and still inserted 258 and 108 buffers. The layout
tool pads ends that meet hold narrowly, for up to 0.6% of the area a call (RSZ-9495). The rounds and the mends after a
reroute now repair only the ends under their margin (hook ``repair_hold_misses``), and the first hold repair, which
mends 77 ends that miss by up to 0.119 ns, is left as it was.

The read-back compares the port figures of the hand-off constraints, timed in the open timer, with those of the
original constraints, timed in the layout tool where the hand-off constraints are written, within 2 ps. A first guess,
that the clock-path credit folded into each port group's plain delay no longer fitted every port of a group, was
tried by writing a delay for each port where they differ. No group differed, so the constraints came out the same,
and the change was taken out. An open-timer session of the original constraints on R12 read func slow input_setup
0.3468 ns, equal to the read-back, where the layout tool read 0.3498 ns, so that gap is between the two timers. The
same session read output_setup 0.592 ns against 0.403 ns from the read-back and 0.402 ns from the layout tool, which
was not explained. On R12 the read-back fails func slow input_setup by 3.0 ps, shift slow output_setup by 6.2 ps and
shift fast output_setup by 3.0 ps, and passes func fast. The three stand in ``signoff/pending``.

On the resulting layout R12 (commit 0093261 with the final stage's change) the stage read setup +0.048 ns
slow and hold +0.034 ns fast. Sign-off's placement, structure, equiv, antenna, electrical, parasitics, corners,
slack, frozen, routing and clocks checks passed (``--only``, work build).

================================== =================== ===================
figure                              R11                 R12
================================== =================== ===================
hold cells                         1,171, 2.12%        805, 1.68%
setup, sign-off                    +0.081 ns           +0.070 ns
hold, func, fast, sign-off         +0.072 ns           +0.032 ns
hold, shift, fast, sign-off        +0.013 ns           +0.014 ns
reset nets over 0.40               7                   6
``[frozen]`` except list           12,043 cells        12,042 cells
================================== =================== ===================
