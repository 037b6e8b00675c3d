Spine SRAM rows apart, and the whole sign-off of the top
========================================================

The first whole sign-off of the top (on the layout of run 010) failed DRC on 4,038 markers of rule NW.b1, the p-well
width of 1.8 um between n-wells of different nets. All stood where the north and south spine SRAMs faced each other
0.4 um apart, since the SRAMs' wells reach their edges. The south row now stands 2 um lower (SRAM band from y 1319
to 1559), which leaves 2.4 um between the rows. The H-tree's rows near the centre are unchanged. The layout was built
with ``make route-trg_top gds-trg_top THREADS=4`` on the RTL of commit 1870728, and the whole sign-off ran at commit
d80f0a0.

::

    FAIL  antenna      0 of 1 items passed, 47 s
            fail nets: 1 nets break an antenna rule: hit2_data[33] on TopMetal1 at rebuffer1654/A (ratio 262.68, at most 200.00)
    FAIL  electrical   17 of 19 items passed, 122 s
            fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_rec_sram0.u_sram/A_ADDR[1] 0.399 ns (at most 0.38)
    FAIL  slack        41 of 42 items passed, 135 s
            fail setup/func/slow_1p08V_125C: -0.020785 ns (at least 0), u_aligner2.port_data[43]$_DFF_PP0_/Q to u_align.bound[47]$_DFF_PP0_/D; 3 of 11905 endpoints miss
    FAIL  drc          3 of 4 items passed, 883 s
            fail rule/NW.b1: 3 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1048.24, 1559.99), (2561.74, 1559.99), (318.24, 1559.99)
    PASS  lvs          12 of 12 items passed, 997 s
    PASS  mutants      2 of 2 items passed, 1505 s
    SIGNOFF FAIL trg_top (not signed off): 26 passed; failed: antenna, drc, slack, electrical

==============================  ==================  ==================
figure                          run 010 layout      run 014 layout
==============================  ==================  ==================
NW.b1 markers                   4,038               3
setup slack, sign-off (ns)      +0.073 (partial)    -0.021
hold slack, sign-off (ns)       +0.044 (partial)    +0.045
slew over limit                 0                   1 pin
antenna violations              0                   1 net
==============================  ==================  ==================

The three NW.b1 markers that remain lie on the north SRAM row's top edge, where cells of the north logic band's first
row face the SRAMs' wells. The partition keeps its rows 2.5 um from its SRAMs for the same rule. The other three misses
are left for an ECO on the routed database. Equivalence, the RTL match, crossings, structure, coverage, gate-level
simulation, LVS, the grid, IR drop and the partition's level check pass.
