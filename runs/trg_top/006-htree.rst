H-tree and the top's own tree
=============================

Run 005's placement, with the floorplan of commit 16bf539, took the clock tree script of this commit. The partitions
were still the placeholder abstracts, whose views give a partition tree of 1.90 to 2.00 ns at the slow corner and 0.95
to 1.00 ns at the fast one.

The script draws the trunk, the bar and the drops as wires of their own, which the router keeps and joins to the
pins. The trunk climbs 1,422 um on TopMetal1 at x 1440 to just below the die centre. Each half of the bar leaves the
centre on TopMetal2 at y 1440, rises on TopMetal1 219 um from the centre, crosses at y 1590 on TopMetal2 and comes down
584 um from the centre, so that the east half passes 50 um north of the keep-out and 81 and 84 um beside it. The west
half is its mirror image. Each half then runs to x 710 or 2170 and drops 238 um on TopMetal1 both ways, 1,506 um of
wire in all, and the wire lies in the middle of the straps' gaps. The root, both bar buffers (``sg13g2_buf_16``) and the
branch to the top's own registers stand in the passage east of the centre, and a ``sg13g2_buf_8`` tap stands in the
logic band in front of each partition's clock pin. An antenna diode sits beside the root and each tap, whose inputs see
the long TopMetal1 wire alone until TopMetal2 is made.

The top's tree is built on the branch's net and on pclk, after the trees behind the 100 clock gates, so that the
branch's tree is balanced against them. Built the other way round, the registers behind the gates came 0.6 to 1.2 ns
after the rest. Four ``sg13g2_dlygate4sd1_1`` ahead of the branch bring the top's registers to the partitions' leaves.

====================================  ==============  ==============
figure, wires estimated               slow            fast
====================================  ==============  ==============
tap arrivals (ns)                     1.291 to 1.344  0.794 to 0.835
spread of the tap arrivals (ns)       0.053           0.041
insertion, latest sink (ns)           3.564           1.887
skew across the block (ns)            0.163           0.279
====================================  ==============  ==============

Arrivals are midway between early and late, and a partition's leaves are its pin's arrival plus the tree delay of its
view. Insertion is the late arrival. The east taps come 50 ps after the west ones because the estimate leads the east
wires round the keep-out, not along the drawn wires. The script and a routing trial of the same layout kept every drawn
wire, joined all pins (no wiring fault) and left no antenna violation.

After the tree, with the constraints read again against the registers' mean arrival, the slow corner has a setup slack
of +0.215 ns and a hold slack of -0.768 ns (TNS -119 ns), the fast corner -0.299 ns (TNS -106 ns). The worst hold misses
are at the data inputs of ``u_aln_sram3``.

The tree step took 16 s with 4 threads.
