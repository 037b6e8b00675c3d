Partition RTL of commit 6ca1a63
===============================

The RTL that moved the rotation to the ordering point and shared the crossings among the lanes gave 40,040 cells
(37,570 without buffers), 8,460 flops and 693,224 um2 of cells, 3% more than run 003. After the scan swap the cells
take 781,894 um2, and global placement refused the designed 1225 x 1040 um outline at 102.5% (GPL-0301).

In the trial outline of run 004 it placed as follows.

==================================  =============  =============
figure                              run 004        run 005
==================================  =============  =============
global placement utilization        61.9%          63.2%
worst setup slack, slow (ns)        +0.349         +0.348
worst path between flops (ns)       +0.39          +0.50
worst hold slack, ideal (ns)        -0.087         -0.535
cells after placement               46,102         45,683
cell area after placement (um2)     853,189        855,326
logic row utilization               64.5%          64.7%
==================================  =============  =============

The worst paths are still the SRAM reads into their capture flops (+0.35 ns). The worst path between flops now runs
from ``u_window.s5_fire_rotated[193]`` to ``g_lane[1].u_lane.s6_first[0]`` through about 20 cells. The hold misses
with an ideal clock are at the table SRAMs' data inputs (``A_DIN``), whose hold is up to 1.05 ns at the slow corner,
and are left to the repair after the clock tree. The four chains hold all 8,460 scan flops, and the floorplan check
passed. The views in ``build/trg_matcher/views`` come from this placement.
