Cells inside the die
====================

In the stream of run 008's layout the top's cells at the ends of the spine rows stood 0.24 um beyond x 0 and x 2880, as
the cells' NWell reaches 0.24 um and their pSD 0.07 um beyond their outlines. The core stays the whole die, so that the
grid's straps keep their offsets, and the floorplan now makes each row a site shorter at both ends, from x 0.48 to
2879.52. This run has the flow of commits 8ac6d07 and 0d0248f on the RTL of commit 1870728 and the partition views and
layout of run 009.

The stream's top cell now spans (0, 0) to (2880, 2880) um on every layer, and no cell instance reaches beyond the die.
The partition's own layout already lay within its outline. The rows lost 239 um2, and the placement moved a little.

=============================  =========  =========  =========  ==========  ==========
figure                         placed     tree       repaired   global      routed
=============================  =========  =========  =========  ==========  ==========
cells (without fill)           22,396     23,511     23,965                 26,579
cell area (um2)                502,656    547,199    552,358                573,332
slow setup WNS (ns)            +0.419     +0.252     +0.260     +0.253      +0.230
slow hold WNS (ns)             -0.672     -0.864     +0.148     +0.059      +0.187
fast setup WNS (ns)                       +2.077     +2.121     +2.139      +2.192
fast hold WNS (ns)                        -0.325     +0.040     -0.034      +0.059
=============================  =========  =========  =========  ==========  ==========

The cells fill 54.3% of the 924,996 um2 of rows after placement. Global routing ended at 312 gcell edges over the
adjusted capacity by 344 tracks, all with free tracks. The routed layout has 0 router violations, 0 antenna
violations and 0 wiring faults, 1,526 antenna diodes and 690 hold cells of 9,517 um2, 1.66% of the cell area. The H-tree
keeps 719.920 um of TopMetal2 and 815.105 um of TopMetal1 in each half.

==================================  ==============  ==============
clock figure, extracted wires       slow            fast
==================================  ==============  ==============
tap arrivals (ns)                   0.781 to 0.785  0.319 to 0.320
spread of the tap arrivals (ns)     0.004           0.002
insertion, latest sink (ns)         2.603           1.122
skew across the block (ns)          0.386           0.136
==================================  ==============  ==============

The halves' wire is equal, and the taps still differ by 4 ps, which the router's wires to the bar buffers' inputs and
from the taps to the partitions' pins give.

The same layout routed with the repair's margins of run 009 failed sign-off's electrical check, with one net of the
slow corner at 300.8 fF against its load limit of 300 fF, where the flow read 12% less wire capacitance. The repair
now keeps 12% of each load and slew limit in hand, the share that sign-off adds, and the worst net reads 283.7 fF.

The sign-off run passed slack, clocks, electrical, routing, antenna, placement, macros and grid, with 0 of 26,048
signal nets open, 0 shorts and 0 rule violations, a worst setup slack of +0.073 ns at the slow corner and a worst hold
slack of +0.044 ns at the fast corner. It ran from a copy of the configuration folder, as the committed pending list
holds a row, ``trg_top:flow_unconstrained:u_matcher*/rst_n``, that names no check of sign-off's and stops every run
with an error.

With 4 threads, the floorplan took 2 s, placement 9 s, the tree 7 s, repair 5 s, routing 234 s and the stream 11 s.
Both detailed routes took longer than in run 009, 120 s and 97 s, as each ended its regular passes with 40 to 80
violations, which further passes took a minute or more to clear, while the machine carried other runs.
