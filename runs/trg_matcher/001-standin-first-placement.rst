Stand-in, first placement
=========================

The partition's RTL had not landed, so a stand-in with the partition's ports, its four SRAM wrappers, 160 clock gates
and 4,048 flops took the flow from synthesis through placement at full size. Synthesis gave 27,704 cells (26,600
without buffers) and 424,000 um2 of cells. The floorplan placed the SRAM stack and the pins as planned, swapped every
flop for its scan twin, and built the grid. The first power grid with Metal5 straps over the logic stopped in the power
grid generator (PDN-0179), because the straps left the via stacks from the rails to TopMetal1 no room, so Metal5 is used
over the SRAMs only.

Placement ended at a worst setup slack of -0.97 ns and a total of -35.1 ns at the slow corner. The worst paths ran from
``u_utable.u_sram/A_CLK`` to the flops that capture its read data::

    5.53  5.53 ^ u_utable.u_sram/A_DOUT[25] (RM_IHPSG13_1P_256x64_c2_bm_bist)
    0.40  5.93 v rebuffer16660/Y (sg13g2_inv_2)
    ...
    0.23  6.96 ^ segments_q[25]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
   -0.47  5.99   library setup time
                -0.97 slack (VIOLATED)

The SRAM's clock-to-output of 5.5 ns and the scan flop's setup of 0.4 to 0.5 ns leave about 0.5 ns, and the placer
had put the capture flops halfway between the SRAM pins and their readers, up to 900 um away. The stand-in also chose
between the two SRAMs before its capture flop, which the partition's RTL does not do.

The fix fixes every flop whose data pin an SRAM output drives on the rows next to that SRAM's pin edge, before global
placement (``flow/common/capture_flops.tcl``), and the stand-in got one capture flop per SRAM bit. The channels first
got a partial blockage of 40%, which the legalizer refused over fixed cells (DPL-9532), so they are soft blockages now.
See run 002 for the result.
