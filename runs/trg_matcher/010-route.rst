Routing to the final layout
===========================

The first global route of run 009's clock tree, with the adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above,
did not converge. After 50 rounds 935 tracks still overflowed, and the tightest gcells asked for 135% of what the
detailed router can fill. Nearly all the overflow lay in the strip of 20 um between the die's left edge and the SRAM
stack, and in the gcells beside the vote SRAMs' left ends. The nets there were the vote SRAMs' read data
(``u_scorer.uvote_entry``, ``vvote_entry``), whose capture flops sit in the channel between the two vote SRAMs and whose
readers the placer put in the band directly below ``u_vvote``. No layer crosses an SRAM upright, so these wires leave
the channel through its mouths, and with half of Metal3 held back the channel could not carry the right mouth's share.

======================================================  =============  ==============  =============
global route of the same clock tree                     overflow       tightest gcell  over 100%
======================================================  =============  ==============  =============
0.65, 0.5, 0.15                                         935 tracks     135%            0.3% of die
0.3 on all layers                                       735            132%            0.3%
0.65, 0.5, 0.15, the strip's capacity freed             2,502          127%            0.3%
0.65, 0.5, 0.15, no logic kept out of the vote channel  1,482          113%            0.8%
0.3, 0.2, 0.1                                           6              115%            2.3%
0.15 on all layers                                      9              113%            2.2%
0.3, 0.2, 0.1, channel blockages to the stack's edge    4              115%            2.4%
======================================================  =============  ==============  =============

With less taken off Metal3 the channel carries the vote data out of its right mouth and the strip clears. The right
mouth of the vote channel then crowded, because the vote SRAMs are 82 um narrower than the table SRAMs and the placer
filled the rows beside their right ends. The soft blockages over both channels now reach the stack's right edge, and
the flow routes with 0.3 on Metal2, 0.2 on Metal3 and 0.1 on Metal4 and Metal5. A planned 0.5 on Metal3 is only
possible with the vote readers placed elsewhere.

The whole flow then ran again from the floorplan on the RTL of commit 7ecd925.

===========================================  ============  ============  ============  ============
stage                                        setup WNS     setup TNS     hold WNS      hold WNS
                                             slow (ns)     slow (ns)     slow (ns)     fast (ns)
===========================================  ============  ============  ============  ============
placement, ideal clock                       +0.348        0.000         -0.091        -0.017
clock tree, before repair                    -0.314        -2.21         +0.002        +0.009
clock tree, after repair                     +0.354        0.000         +0.214        +0.100
global route                                 +0.333        0.000         -0.167        -0.172
global route, after repair                   +0.333        0.000         +0.205        +0.100
detailed route, extracted                    +0.395        0.000         +0.023        +0.030
===========================================  ============  ============  ============  ============

Fast-corner setup slack stayed above +2.5 ns at every stage. The global route ended with 4 tracks of overflow against
the adjusted capacity, and the incremental route after repair with 9, on single gcell edges that all had free tracks.
The detailed router started from 877 violations and had none after its sixth iteration. Repair on the global routes
found 16 antenna violations and added 16 diodes, the detailed router added 2 more, and ``check_antennas`` then found
none. Only ``sg13g2_fill_1`` to ``sg13g2_fill_8`` fill the rows.

==================================  ==================
figure                              final
==================================  ==================
cells (without fill)                43,933
cell area                           791,285 um2
logic row utilization               62.6%
hold cells                          801, 6,828 um2, 0.86% of the cell area
signal wire                         3.73 m
router violations                   0
antenna violations                  0
``clk`` capacitance in the views    0.075 pF (slow), 0.076 (typical), 0.078 (fast)
==================================  ==================

The hold margin of 0.1 ns held at the global route shrank to 0.023 ns with extracted wires. The floorplan check passed
on the final DEF, with all 7,277 scan flops on the four chains and no signal wire above Metal5. It had never read a
wire before, since it ran on the placement; its wire check failed on its first routed layout, and now decodes each
wire. Given a limit of Metal4 it failed, as it should, on the 4,847 nets that use Metal5.

The GDS was streamed with KLayout from the final DEF, with the LEF files named to the reader, and the kit's cell and
SRAM layouts merged in. Its pins lie on the kit's pin datatype (Metal2 10/2, labels 10/25; supplies on TopMetal1
126/2), so no shapes were copied between datatypes. The netlist leaves out the fill cells.

From the floorplan to the routed database the flow took 56 s on 8 threads: 13 s for placement, 29 s for the clock tree
and its repair, and 13 s for routing, 6 s of it in the detailed router. The final database, the GDS and the three
views took 20 s more.
