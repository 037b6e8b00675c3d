Clock tree and repair behind it
===============================

The clock tree of run 007's placement was built from the ``clk`` pin with leaf clusters of at most 8 sinks, the
library's fanout limit. The SDC was then read again with ``clock_tree_built`` set, so that the port budgets count from
the tree's mean arrival, and setup and then hold were repaired with both corners loaded. Five trees were tried on the
same placement, timed with estimated wires at the slow corner before any repair.

===============================  ==========  ==============  =========  ==============  ===========
tree settings                    depth       latency (ns)    skew (ps)  setup WNS (ns)  hold WNS
===============================  ==========  ==============  =========  ==============  ===========
160 um between buffers           15 to 25    1.39 to 2.37    979        -1.246          -0.059
160 um, skew at most 150 ps      26 to 29    3.37 to 3.45    84         -2.384          -0.589
200 um, skew at most 300 ps      19 to 22    2.26 to 2.46    205        -1.337          -0.326
no distance, no skew limit       4 to 11     0.76 to 1.69    930        -0.604          +0.016
no distance, skew at most 300    6 to 9      1.31 to 1.63    328        -0.463          -0.070
===============================  ==========  ==============  =========  ==============  ===========

Any distance between buffers, which the tree builder takes as the longest wire between two of its cells, made the tree
two to three times as deep, so the builder spaces its own buffers. Without a skew limit the builder spends skew on
timing, and the clock gates and their registers then lie 930 ps apart. The flow keeps a limit of 300 ps, which also
holds the registers beside the pins near the mean arrival that the port budgets count from.

Both trees without a distance were repaired. Without a skew limit setup ended at +0.044 ns with 387 hold cells
(3,199 um2, 0.41% of the cell area). With the limit of 300 ps, the flow's setting:

====================================  ==============  ==============
figure                                slow            fast
====================================  ==============  ==============
setup WNS after the tree (ns)         -0.463          +2.578
setup TNS after the tree (ns)         -10.43          0.00
hold WNS after the tree (ns)          -0.070          -0.038
setup WNS after repair (ns)           +0.475          +2.821
hold WNS after repair (ns)            +0.204          +0.100
====================================  ==============  ==============

The tree has 1,552 buffers, 1,110 of them at the leaves, and 219 mm of wire. Before repair the worst setup paths were
the enables of the read-capture clock gates (-0.45 ns), which the tree clocks 0.8 ns ahead of their registers, and the
recovery checks from ``test_mode`` through the reset bypass. Repair took both to positive slack.

Hold was repaired with a margin of 0.1 ns at every end, so that the SRAM inputs, whose hold is up to 1.05 ns at the slow
corner, keep 0.1 ns. The worst SRAM input now has 0.101 ns (``u_scorer.u_uvote.u_sram/B_DIN[8]``). The tree gives the
SRAMs the latency of the flops that drive them, so their inputs missed hold by 0.07 ns at most and no driving flop needed
a later clock. Hold repair added 293 cells of 2,337 um2, 0.30% of the 782,435 um2 of cells. The stage stops with an
error when hold cells reach the limit of 2% (``HOLD_AREA_LIMIT``), and did so, as it should, when that limit was set to
0.1%::

    hold: 293 cells, 2337 um2, 0.30% of the cell area
    Error: cts.tcl, 50 hold: cells take 0.30% of the cell area, limit 0.1%

After repair the partition has 42,926 cells of 782,435 um2 on 61.9% of the logic rows. The stage took 45 s on 8
threads: 12 s for the tree, 11 s for setup repair and under 1 s for hold repair.
