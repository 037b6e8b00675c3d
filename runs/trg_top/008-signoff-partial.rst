Routed top that passes sign-off's layout and timing checks
===========================================================

Run 007's layout failed four of sign-off's checks, all of them fixed in the flow before this run. It ran with the
flow of commit adca688 on the RTL of commit 1870728 and the same copy of the routed partition's views and layout.

==========================================  ==========================================================================
sign-off finding on run 007's flow          change
==========================================  ==========================================================================
8 APB inputs had no buffer                  the wire from each port to its buffer is held once the buffers are in
hold in shift mode, -1.09 ns, 48 ends       pclk gets 7 delay cells ahead of its tree, as one tester clock drives both
slow setup -0.09 ns, one load 1% over       the repair on extracted wires keeps 0.35 ns and 5% of each load limit
grid in three parts, joined by the pins     a TopMetal1 strap of each supply runs the length of the channel
==========================================  ==========================================================================

Sign-off extracts the slow corner with 12% more resistance and capacitance than the flow's rules, which cost up to
0.3 ns on the long wires of the spine, and the repair then stopped short of its margin until it was allowed more area
for each gain (``set_opt_config -area_per_period 20``). The grid's TopMetal2 straps over a partition cross no strap of
the spine, so the partitions' supplies met the spine's only at the block pins, which the grid check counts as cut off.
The channel straps stand 2 um inside the channel's edges, 14 um from the trunk on either side.

=============================  =========  =========  =========  ==========  ==========
figure                         placed     tree       repaired   global      routed
=============================  =========  =========  =========  ==========  ==========
cells (without fill)           22,500     23,617     24,160                 26,125
cell area (um2)                503,973    548,624    556,074                569,116
slow setup WNS (ns)            +0.430     +0.305     +0.379     +0.078      +0.143
slow hold WNS (ns)             -0.644     -0.794     +0.216     +0.058      +0.179
fast setup WNS (ns)                       +2.054     +2.176     +2.191      +2.171
fast hold WNS (ns)                        -0.310     +0.041     +0.003      +0.055
=============================  =========  =========  =========  ==========  ==========

The total negative slack is 0 at every stage but the tree's hold (-110 ns slow, -51 ns fast before repair). The cells
fill 54.5% of the 925,235 um2 of rows after placement and 61.5% when routed. Global placement ended at an overflow of
0.099 and global routing at 267 gcell edges over the adjusted capacity by 273 tracks, all with free tracks. The routed
layout has 0 router violations, 0 antenna violations and 0 wiring faults, 1,451 antenna diodes (1,431 at the
partitions) and 681 hold cells of 9,914 um2, 1.74% of the cell area.

==================================  ==============  ==============
clock figure, extracted wires       slow            fast
==================================  ==============  ==============
tap arrivals (ns)                   0.840 to 0.848  0.378 to 0.384
spread of the tap arrivals (ns)     0.008           0.006
insertion, latest sink (ns)         2.704           1.153
skew across the block (ns)          0.390           0.189
==================================  ==============  ==============

``signoff run signoff/trg_top.toml --only slack,clocks,electrical,placement,macros,grid,routing,antenna`` passed all
eight groups, with a worst setup slack of +0.074 ns and a worst hold slack of +0.032 ns over both modes and three
corners. The early run on the placed layout passed lock, sdc (21 items), constrained (19) and exceptions (3) and ended
SIGNOFF PARTIAL, now that the configuration gives the scan and shift port budgets.

With 4 threads, synthesis took 3 s, the floorplan 1 s, placement 7 s, the tree 13 s, repair 7 s, routing 62 s (15 s
of it detailed routing) and the stream 9 s.
