H-tree held through routing
===========================

In run 008's routed layout the bar no longer ran on TopMetal2. The router takes up any wire above its top layer,
TopMetal1, and moves other wires to make way whatever their wire type, so it had routed ``clk_bar_east`` and
``clk_bar_west`` anew on Metal3 to TopMetal1, the east half along the keep-out's north-west corner, and the two halves
differed in length and layers. This run has the flow of commits 7ebeb2c and 96bdae4 on the RTL of commit 1870728.
The partitions are the routed partition's views and layout of its final database with checksum b676af5d, copied into
the build folder.

The tree script now draws the trunk, both halves of the bar and the drops from each driver's pin to its loads' pins.
Each pin is joined to its wire by a stack of vias, a Via1 placed inside the pin's Metal1 shape, pads of 0.2 by 0.76 um
on Metal2 to Metal4 and Via4, with a TopVia1 where the wire is on TopMetal1. The route marks the three drawn nets,
``clk``, ``clk_bar_west`` and ``clk_bar_east``, as special nets before detailed routing, so that the router leaves them
as they are and routes the other nets around them, and makes them ordinary nets again after the repair on extracted
wires, ahead of the checks, the DEF and extraction. The root's input lies under the channel's VDD strap on
TopMetal1, so the trunk steps down to Metal5 at its top and runs 16 um east on it to the stacks of the root and its
diode. The taps now stand with their input under the drop.

The west half mirrors the east half about x 1439.92, the middle of the two drop columns. Both bar buffers stand east
of the centre, so the stub from the west buffer to its half is longer than the east one. The east stub climbs by half
the difference and comes back down, and the diodes' hops, which follow the site grid, are counted in as well, so that
both halves take the same TopMetal1. The routed DEF holds these wires:

================  ==============  ==============  ==============  ======
net               TopMetal2 (um)  TopMetal1 (um)  Metal5 (um)     vias
================  ==============  ==============  ==============  ======
``clk_bar_west``  719.920         815.105                         31
``clk_bar_east``  719.920         815.105                         31
``clk``                           1,428.525       16.365          9
================  ==============  ==============  ==============  ======

Each half has the same vias (6 TopVia2, 5 TopVia1, 5 stacks from Metal1) and the same pads. The floorplan check
passes and counts the two bar nets as the only nets on TopMetal2.

Sign-off's slow extraction put a weak gate's 270 um wire across the SRAM band at 2.544 ns against a slew limit of
2.507 ns, where the flow read 2.365 ns. The repair on extracted wires now keeps 10% of each slew limit in hand and
mended it. Extraction with the LEF's cut resistances in the repair was tried too: it found 668 ends that met hold
narrowly, not 163, and the routed layout took 1,149 hold cells, 2.42% of the cell area, so the repair keeps the
platform's cut resistances.

=============================  =========  =========  =========  ==========  ==========
figure                         placed     tree       repaired   global      routed
=============================  =========  =========  =========  ==========  ==========
cells (without fill)           22,382     23,484     23,994                 26,358
cell area (um2)                502,253    546,185    552,779                576,201
slow setup WNS (ns)            +0.389     +0.252     +0.252     +0.185      +0.199
slow hold WNS (ns)             -0.660     -0.790     +0.156     +0.047      +0.133
fast setup WNS (ns)                       +2.106     +2.094     +2.229      +2.179
fast hold WNS (ns)                        -0.311     +0.036     -0.010      +0.042
=============================  =========  =========  =========  ==========  ==========

The total negative slack is 0 at every stage but the tree's hold (-109 ns slow, -48 ns fast before repair). The cells
fill 54.3% of the 925,235 um2 of rows after placement and 62.3% when routed. Global routing ended at 255 gcell edges
over the adjusted capacity by 266 tracks, all with free tracks. The routed layout has 0 router violations, 0 antenna
violations and 0 wiring faults, 1,576 antenna diodes and 774 hold cells of 10,433 um2, 1.81% of the cell area.

==================================  ==============  ==============
clock figure, extracted wires       slow            fast
==================================  ==============  ==============
tap arrivals (ns)                   0.778 to 0.781  0.318 to 0.319
spread of the tap arrivals (ns)     0.003           0.001
insertion, latest sink (ns)         2.667           1.125
skew across the block (ns)          0.419           0.136
==================================  ==============  ==============

``signoff run signoff/trg_top.toml --only slack,clocks,electrical,routing,antenna,placement,macros,grid`` passed all
eight groups. The routing check found 0 of 25,776 signal nets open, 0 shorts and 0 rule violations, with 1,439.84 um of
signal wire on TopMetal2. The worst setup slack is +0.127 ns at the slow corner and the worst hold slack +0.046 ns at
the fast corner, over both modes and three corners.

With 4 threads, synthesis took 3 s, the floorplan 1 s, placement 10 s, the tree 7 s, repair 6 s and routing 69 s, of
which 25 s were the first detailed route and 25 s the route after the repair.
