Spine with logic bands of 150 um
================================

Run 001's netlist and flow were placed on an outline whose logic bands are 150 um tall instead of 76 um. Only the
settings changed: SRAM band from y 1190 to 1428, north partitions at y 1578, die 2490 x 2618 um, and the keep-out at
(1545, 1209) to (1745, 1409), 400 um east of the new die centre. The grid's TopMetal2 gaps follow the die centre.

============================  ==================  ===================
figure                        run 001 (designed)  run 002 (150 um)
============================  ==================  ===================
rows (um2)                    426,663             837,794
cells after placement         (refused)           24,136
cell area (um2)               429,556             444,294
rows used                     100.7%              53.0%
worst setup slack (ns)                            +0.365
total negative slack (ns)                         0.000
worst hold slack, ideal (ns)                      -0.636
global placement overflow     0.099               0.100
============================  ==================  ===================

Timing is at the slow corner with 5% derates and ideal clocks. The worst setup path runs from
``u_aln_sram1.u_sram/A_CLK`` to the flops that take its read data, which the placer kept beside the pins without
help. The reset synchronizer's fanout to 4,330 reset pins meets recovery by 0.89 ns. The hold misses are at the SRAM
data inputs, whose hold time is 0.92 ns, and are left to the repair after the clock tree::

    0.332  0.332 ^ u_aln_sram2.u_sram/A_DIN[41] (RM_IHPSG13_1P_256x48_c2_bm_bist)
    0.918  0.968   library hold time
                  -0.636 slack (VIOLATED)

The eight chains hold 529 to 617 of the top's flops each, the largest with the 87 pclk flops ahead of a lockup latch on pclk.

At 62%, this stand-in needs about 717,000 um2 of rows, which logic bands of 126 um give. Bands of 150 um leave room
for the real RTL to be a fifth larger. The plan's outline is to be recomputed from these figures.
