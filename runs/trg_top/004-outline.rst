Outline from the synthesized RTL
================================

Synthesis of commit 7d2ecae, with the partitions as black boxes, gave 17,103 cells (16,659 without buffers), 5,439
registers and 374,920 um2 of cells. With the scan swap at about 10.5 um2 a flop the top's logic takes about
432,000 um2, which needs 0.70 mm2 of rows at 62%.

Run 001 showed that the designed spine cannot hold these cells. With the partitions grown to 1420 x 1190 um (partition
run 006), the die is 2880 um wide. Two logic bands of 131 um and the passage beside the keep-out give the spine about
0.75 mm2 of rows before blockages, so the spine is 500 um tall and the die 2880 x 2880 um.

Only synthesis ran. Placement in the new outline follows.
