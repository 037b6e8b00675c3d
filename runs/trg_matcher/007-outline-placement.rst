Placement in the 1420 x 1190 um outline
=======================================

The RTL of commit 7ecd925, taken from the repository and not from the work tree, was synthesized and placed in the
partition's new outline of 1420 x 1190 um. The core runs from (4.8, 3.78) to (1415.04, 1186.92), which is 2,938 sites
by 313 rows. The SRAM stack hangs from the core's top edge at x 20.16 as before, so the band along the spine edge and
the column beside the stack take the new area. The ``clk`` pin asked for at x 710 sits on the nearest Metal2 track, at
x 709.92 (track 1,479 of the 0.48 um grid from the die's left edge). The other pins lie between x 397.5 and 1022.5.

==================================  ==============
figure                              run 007
==================================  ==============
cells after synthesis               35,959
registers                           7,277
cell area after synthesis           614,924 um2
global placement utilization        62.7%
cells after placement               41,482
cell area after placement           760,996 um2
logic row utilization               60.2%
worst setup slack, slow (ns)        +0.348
total negative slack (ns)           0.000
worst hold slack, ideal (ns)        -0.299
==================================  ==============

The clock is ideal, with 5% derates and 200 ps of setup uncertainty. The worst paths are still the SRAM reads into
their capture flops. Only two endpoints miss hold with the ideal clock, both at SRAM inputs, and are left to the repair
after the clock tree. The four chains hold 1,820, 1,820, 1,820 and 1,817 flops, and the floorplan check passed,
including the new check of the die and core against the settings. A copy of the settings with the old die of
1225 x 1040 um failed it, as it should::

    FAIL  die 0 0 1420 1190, 0 0 1225 1040 expected
    floorplan check: FAIL (1)

Synthesis took 6 s, and the floorplan and placement 13 s together, on 8 threads.
