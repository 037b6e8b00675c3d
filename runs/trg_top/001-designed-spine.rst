Designed spine, stand-in placement
==================================

The top's RTL had not landed, so a stand-in took the flow from synthesis to placement on the designed floorplan: the
block's ports, the six SRAM wrappers, the four partitions as black boxes timed by their placed views, an APB bridge
with two-flop synchronizers, aligners with flop FIFOs of eight words and a spill SRAM each, the merger's skid
buffers, the window counter and the record buffer. Synthesis gave 19,171 cells (18,114 without buffers), 4,330
registers and 341,592 um2 of cells. The floorplan placed the partitions, both SRAM rows, the keep-out with its
blockages, the trunk path, the tap sites and the pins, swapped every flop for its scan twin and built the grid, whose
supply nets are each in one piece.

Detailed placement refused the design::

    [INFO GPL-1004] Minimum Feasible Density        0.9709 (cell_area / free_area)
    [INFO LPN-0112] The cells, with padding, take 429555.57 um^2, and the rows have 426489.24 um^2 beside taps,
                    fixed cells and blockages: 1690 sites are lacking.
    [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize

The top's logic is mostly flops. 4,330 scan flops of 63.5 um2 take 275,000 um2 before a gate is counted. The two logic
bands of 76 um and the free parts of the SRAM band give 427,000 um2 of rows, which hold 265,000 um2 of cells at the
utilization target of 62%.

A first try fixed the read-capture flops beside their SRAM pins with the partition's script. Its check found 260
overlaps, because the logic bands are shared by three SRAMs each and by the partitions' pins, and the script also
takes a partition's outputs for SRAM outputs. The top leaves these flops to placement until that script keeps each
SRAM's flops within its own width and skips the partitions.

No fix fits the designed outline. Run 002 places the same netlist with taller logic bands.
