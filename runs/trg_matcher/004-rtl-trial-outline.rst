Partition RTL in a trial outline of 1225 x 1430 um
==================================================

The same netlist as run 003 was placed in an outline 390 um taller, given on the command line
(``DIE_AREA="0 0 1225 1430" CORE_AREA="4.8 3.78 1220.16 1425.06"``). The committed settings keep the designed outline.
The SRAM stack moved up with the top edge, and the logic band along the spine edge grew from 389 um to 779 um.

==================================  =============  ==================
figure                              run 003        run 004
==================================  =============  ==================
outline (um)                        1225 x 1040    1225 x 1430
cell area before placement (um2)    765,372        765,372
global placement utilization        100.3%         61.9%
worst setup slack, slow (ns)        not placed     +0.349
total negative slack (ns)           not placed     0.000
worst hold slack, ideal (ns)        not placed     -0.087
cells after placement                              46,102
cell area after placement (um2)                    853,189
logic row utilization                              64.5%
==================================  =============  ==================

Timing is met at placement with the clock ideal, 5% derates and 200 ps of setup uncertainty. The worst paths are the
SRAM reads into the capture flops (+0.35 ns), with the SRAM's clock-to-output of 5.47 ns. The worst path between
flops, +0.39 ns, runs from ``u_window.s5_plane_v`` to ``g_lane[0].u_lane.s6_assist`` through 35 cells: seven
inverters that spread the plane select over the mask windows, then 26 levels of window extraction and accept logic.
It has no margin for the clock tree's skew and the routed wires to come, and is the first to watch.

The four chains hold 2,043, 2,043, 2,043 and 2,041 flops, and the floorplan check passed. The static drop estimated
at placement with an input activity of 0.1 was 0.14% on VDD and 0.12% on VSS, against the level's 1.5%.

The views for the top were written from this placement, so their LEF is 1225 x 1430 um. Clock tree, routing and
sign-off were not run.
