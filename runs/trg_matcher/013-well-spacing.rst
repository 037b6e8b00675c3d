Well spacing beside the SRAMs, and sign-off of the layout
=========================================================

The kit's DRC deck, run by the sign-off command on run 012's GDS, found one rule broken outside the SRAMs, whose
insides it leaves out as the kit's black boxes::

    fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (412.40, 1004.31)

The marker ran along the whole top edge of ``u_vtable``, between y 1003.53 and 1005.09. The rows were cut 2 um from the
SRAMs, and the first row above ``u_vtable``, 2.18 um from its edge, is flipped, so that its NWell reaches 0.39 um below
the row while the SRAM's reaches 0.23 um above its own edge. The rows now keep 2.5 um above and below every SRAM, which
moved the read-capture flops of ``u_vtable`` one row (3.78 um) further from its pins. The flow then ran again from the
floorplan on the same RTL as run 012.

================================  ============  ============  ============  ============  ============
stage                             setup WNS     setup TNS     hold WNS      hold WNS      overflow
                                  slow (ns)     slow (ns)     slow (ns)     fast (ns)     (tracks)
================================  ============  ============  ============  ============  ============
placement, ideal clock            +0.346        0.000         +0.003        +0.005
clock tree, before repair         -0.462        -4.72         +0.067        -0.005
clock tree, after repair          +0.401        0.000         +0.265        +0.099
global route                      +0.435        0.000         +0.187        +0.035        3
global route, after repair        +0.434        0.000         +0.252        +0.100        4
detailed route, extracted         +0.181        0.000         +0.223        +0.068
sign-off                          +0.070        0.000         +0.292        +0.069
================================  ============  ============  ============  ============  ============

The placement of the same netlist came out 0.43 ns better than run 012's with only this change, so a single run tells
little about the RTL's margin. The overflow is against the adjusted capacity, on gcell edges that all had free tracks.

==================================  ==========================================
figure                              final
==================================  ==========================================
cells (without fill)                43,935
cell area                           798,265 um2
logic row utilization               63.3%
hold cells                          164, 1,228 um2, 0.15% of the cell area
clock tree                          1,331 buffers, 8 to 10 levels
router violations                   0
antenna diodes                      2, and 64 jumpers on 65 nets
``clk`` capacitance in the views    0.015 pF (slow), 0.016 (typical), 0.016 (fast)
clock tree path in the views        1.289 to 1.671 ns at the slow corner
==================================  ==========================================

The configuration's port budgets now hold in both modes and on the scan ports, and the sign-off command's runs ended
as follows, each SIGNOFF PARTIAL with no failure:

=========================================================  ===========================================================
run                                                        result
=========================================================  ===========================================================
early, on ``build/trg_matcher/place/place.def``            lock, sdc (20 items), constrained (19), exceptions (3)
timing groups, on the final DEF                            slack (39), electrical (19), clocks (10), sdc (20),
                                                           constrained (19), exceptions (3)
layout groups, on the final DEF and GDS                    placement (3), grid (7), macros (11), antenna (1),
                                                           routing (6), drc (3)
=========================================================  ===========================================================

Sign-off's worst setup path runs in lane 2 from ``s5_first_group[1]`` to ``s6_highest[0]``, and its worst hold is at
the fast corner into ``u_scorer.u_vvote.u_sram/B_DIN[1]``. The tree's mean latency is 1.61 ns at the slow corner, 1.02
ns at typical and 0.69 ns at fast, with 0.266 ns of skew, a clock slew of 71 ps and the registers beside the pins within
0.049 ns of the mean. The layout groups found 2.80 m of signal wire and checked no density.

From the floorplan to the views the flow took 59 s on 8 threads: 15 s for placement, 17 s for the clock tree and its
repair, 12 s for routing, and 15 s for the final database, the GDS and the views. The sign-off timing groups took 2 min
20 s, the early run 26 s and the layout groups 25 min, 21 of them in the DRC deck.
