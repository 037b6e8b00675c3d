Outline from the synthesized RTL
================================

Synthesis of commit 7d2ecae (the RTL with eight emitter bundles) gave 35,959 cells (33,903 without buffers),
7,277 registers and 614,924 um2 of cells. With the scan swap at about 10.5 um2 a flop, as run 005 measured, the
cells take about 691,000 um2, which needs 1.11 mm2 of rows at 62%.

The designed outline of 1225 x 1040 um offers 763,175 um2 of rows beside the SRAM stack, so the partition grows to
1420 x 1190 um. The stack keeps its place and size, and the rows grow to about 1.18 mm2 before halos.

==============================  ==============  ==============
figure                          run 005         run 006
==============================  ==============  ==============
cells after synthesis           40,040          35,959
registers                       8,460           7,277
cell area after synthesis       693,224 um2     614,924 um2
outline                         1225 x 1040     1420 x 1190
==============================  ==============  ==============

Only synthesis ran. Placement in the new outline follows.
