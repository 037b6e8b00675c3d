Run trg_top/039: the top's reset trees, clock-trunk rule, spare cells and plain channels
========================================================================================

Release 2.0 builds the top from the RTL with its reset trees built before routing (``flow/trg_top/resets.tcl``),
double spacing on the H-tree and the nets up to the tree builder's roots, spare cells (``flow/trg_top/spares.tcl``)
and hard placement blockages over both channels, which the floorplan check now holds (seen to fail on a layout with
a spare inverter moved into the south channel, and on one with the blockages removed). Release 1.1 had built rows
and buffer chains in the channels and fed the west partitions through the SRAM gap after routing.

Trials with one net's parasitics scaled in a copy of the SPEF showed that the router's estimate follows a net's
capacitance against its driver and hardly its coupling::

    rst_n, release 1.0 layout, 1,211 um, 136 fF, driving cell sg13g2_buf_4
    as routed 0.734; coupling removed 0.722; resistance x0.01 0.729
    capacitance x0.5 0.659, x0.1 0.454, x0.05 0.361; driving cell sg13g2_buf_16 0.613

A port at a channel mouth therefore cannot pass: with the port wires on Metal5 and TopMetal1 at double spacing,
``rst_n`` and ``presetn`` read 0.693 and 0.694. With the ports moved to the spine's east edge and a buffer at each pin
(commit 7505032) the check passed, worst 0.350. That breaks the specification's pin sides (APB on the north edge) and
the plan's pin table, so the ports went back (commit 189ee9c), and signoff/pending lists the two nets.

======================================== ================ ================ ================
figure                                   ports moved      ports at mouths  work build
                                         (7505032)        (73c4891)        5062835
======================================== ================ ================ ================
sign-off setup, func, slow               +0.107 ns        +0.127 ns        +0.137 ns
sign-off hold, worst of both modes       -0.017 ns        +0.033 ns        +0.043 ns
hold cells                               1.46%            1.44%            1.69%
rows (``make utilization``)              69.7%            73.3%            73.4%
reset nets over 0.40                     0                2 (ports)        2 (ports)
worst other reset net                    0.350            0.337            under 0.35
router DRC, antenna, wiring faults       0, 0, 0          0, 0, 0          0, 0, 0
======================================== ================ ================ ================

The shift-mode hold miss of the first layout (``u_bridge.busy`` to ``u_apb.u_busy_sync.stage1``) led the route and
fix stages to time both modes at both corners (``flow/trg_top/modes.tcl``), and a load miss after the fix stage's
reroute to three passes of limit repair after each reroute. Hold on extracted wires is aimed at 0.02 ns, and ends
that meet it are not padded, which had added 322 hold cells.

The first build in the work tree with the 2.0 partition left 7 router violations at the die's centre: fixed spare
cells there made legalization put the west bar's buffer below the root, and its TopMetal1 wire crossed the trunk, a
short between ``clk`` and ``clk_bar_west``. The spares now keep 60 um clear of the centre (commit d3f66f1), and the
next build had none.

The spare lattice of 75 by 70 um gives 161 groups (1,449 cells, 19,600 um2), sized from the 777 gates that release
1.1's join fix added to its four modules. The rows are at 72.7% against the bound of 70%: over release 1.0's 66.5%,
the merger's pass adds about 18,000 um2, the reset trees 21,900 um2 and the spares 19,600 um2. Leaf buffers of
``sg13g2_buf_2`` in place of ``buf_4`` saved 5,200 um2. The clock tree takes 45,600 um2, with 671 of its leaf
buffers ``sg13g2_buf_16``. A buffer list without ``buf_16``, a smaller sink-clustering buffer and ``-max_slew 0.2``
did not change them in trials of the clock tree step.

The work build of commit 5062835 then failed sign-off's electrical check once: 16 register pins on the ``scan_en``
tree at 2.6 to 3.0 ns of slew against 2.5, behind ``sg13g2_buf_1`` cells that setup repair had left. Both modes hold
``scan_en`` and ``test_mode`` constant, so neither the flow's repairs nor its limit count saw them. The fix stage now
raises the small buffers of both trees to ``sg13g2_buf_4`` (867 cells, rows from 72.7% to 73.4%), after which the
layout tool reads no slew or load miss with the ports left free. ``signoff run signoff/trg_top.toml --only`` with 26
checks (all but mutants, gatesim, DRC and LVS) then passed with ``--record``, after the partition's whole sign-off
in the same build (SIGNOFF PASS, 29 checks): setup +0.137 ns, hold +0.043 ns, 149.1 mW with the partitions.
