Partition RTL in the designed outline
=====================================

The partition's RTL (commit 5a0fb14) replaced the stand-in. Synthesis gave 38,994 cells, 36,309 of them without
buffers, with 8,170 flops, 177 clock gates and 682,386 um2 of cells. The SRAM stack, pins and grid were placed in the
designed 1225 x 1040 um outline as before, and the 8,170 flops became scan flops, which took the cells to 765,372 um2.

Global placement refused the design::

    [INFO GPL-0019] Utilization:                   100.288 %
    [INFO LPN-0111] In region top-level: the cells, with padding, take 765372.01 um^2, and the rows have
                    763175.13 um^2 beside taps, fixed cells and blockages
    [ERROR GPL-0301] Utilization 100.288 % exceeds 100% in region top-level.

The outline was sized for about 30,000 cells, and flops make up two thirds of the area: a scan flop takes 63.5 um2.
Even with the SRAM channels open to logic, the rows would be about 90% full, so no setting of the flow can place this
netlist at the planned 62%. The outline has to grow, or the RTL has to shrink. At 62% of the rows beside the SRAMs and
channels, the cells need about 1,234,000 um2 of rows, which at the partition's width of 1225 um is an outline of about
1225 x 1430 um. Run 004 tries that outline.
