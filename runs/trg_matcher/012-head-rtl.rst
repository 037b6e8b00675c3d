Committed RTL of commit 1870728
===============================

The partition's RTL moved on while runs 009 to 011 were made: the lanes now carry their span bounds to P5 as group
numbers and offset thermometers (commit 1c6e2ba). The flow now synthesizes a copy of the ``rtl`` folder of ``HEAD``
(tree 931117f, last changed by commit 1870728), so that a build started by any make call takes committed RTL. Synthesis
gave 36,350 cells (34,332 without buffers), 7,365 registers and 620,216 um2 of cells, 1% more than run 007.

The new lanes are slower. After the detailed route the flow's extracted timing missed setup by 0.291 ns, on a path from
``g_lane[3].u_lane.s5_first_group[2]`` to ``s6_gave`` whose two weak gates drive long wires (1.12 and 1.00 ns each).
The route stage now repairs setup and hold on extracted wires after the detailed route, which closed it at +0.107 ns.
Sign-off then still missed by 0.001 ns on two endpoints. Its extraction takes the technology LEF's cut resistances
(20 ohm a via, 22 for contacts), where the flow's database carries the 2 ohm of the platform's wire values, and it adds
12% to the slow corner's wire capacitance. The flow's extraction now takes the LEF's cut resistances as well, which read
the same layout at +0.061 ns in place of +0.107, and the repair on extracted wires keeps a setup margin of 0.1 ns for
the capacitance. The views are extracted the same way.

================================  ============  ============  ============  ============  ============
stage                             setup WNS     setup TNS     hold WNS      hold WNS      overflow
                                  slow (ns)     slow (ns)     slow (ns)     fast (ns)     (tracks)
================================  ============  ============  ============  ============  ============
placement, ideal clock            -0.082        -0.49         -0.155        -0.045
clock tree, before repair         -0.763        -348.9        +0.016        +0.023
clock tree, after repair          -0.100        -0.60         +0.167        +0.100
global route                      -0.001        -0.00         +0.021        +0.015        5
global route, after repair        +0.085        0.000         +0.178        +0.100        6
detailed route, extracted         +0.128        0.000         +0.302        +0.104        9
sign-off                          +0.057        0.000         +0.355        +0.0995
================================  ============  ============  ============  ============  ============

The overflow is against the adjusted capacity, on single gcell edges that all had free tracks, and the last figure is
that of the repair's incremental routes. The detailed router ended with no violation, and neither the router nor
``check_antennas`` found an antenna violation. The tree has 1,230 buffers, 7 to 9 levels, and a latency of 1.42 to 1.69
ns by the estimate.

==================================  ==========================================
figure                              final
==================================  ==========================================
cells (without fill)                44,847
cell area                           804,002 um2
logic row utilization               63.6%
hold cells                          646, 5,055 um2, 0.63% of the cell area
router violations                   0
``clk`` capacitance in the views    0.019 pF (slow), 0.020 (typical), 0.021 (fast)
clock tree path in the views        1.356 to 1.762 ns at the slow corner
==================================  ==========================================

Sign-off's timing groups passed slack (setup +0.057 ns between two registers of lane 2, hold +0.0995 ns at the fast
corner into ``u_expander.u_utable.u_sram/A_DIN[29]``, shift-mode hold +0.122 ns), electrical (every port buffered),
clocks (mean latency 1.71 ns at the slow corner, skew 0.299 ns, port registers within 0.097 ns of the mean, clock slew
69 ps), constrained and exceptions. ``sdc`` failed on the scan and shift port budgets that the configuration lacks, as
in run 011, and so did the early run on this placement. The floorplan check passed on the final DEF.

From the floorplan to the views the flow took 1 min 34 s on 8 threads: 17 s for placement, 35 s for the clock tree and
its repair, 22 s for routing with its repair on extracted wires, and 20 s for the final database, the GDS and the three
views. Synthesis took 5 s and each sign-off timing run about 3 min.
