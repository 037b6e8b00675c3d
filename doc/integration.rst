nemophila-trg integration notes
===============================

The block is delivered as one hard macro, ``trg_top``, with its four ``trg_matcher`` partitions inside. The chip sees
only the block's ports, its outline of 2880 x 2880 um, its supply straps and the monitor keep-out. Ports and registers
are in *nemophila-trg interface*, and the floorplan and clocking in *nemophila-trg implementation plan*.

Views
-----

``make handoff`` builds every view from the committed files into ``build/handoff/``.

============================ =============================================================================
view                         content
============================ =============================================================================
``trg_top.gds``              the block with the partitions' and SRAMs' layouts merged
``trg_top.lef``              outline, pins, TopMetal2 supply straps, and obstructions everywhere but the keep-out
``trg_top_<corner>.lib``     timing at the slow, typical and fast corners, one view per corner
``trg_top.v``                the routed netlist, with the partitions as instances
``trg_top_<corner>.spef``    parasitics of the top, and ``trg_matcher_<corner>.spef`` of the partition
``trg_top_func.sdc``         constraints of the function mode, and ``trg_top_shift.sdc`` of scan shift
``htree.tcl``                the script that builds the clock H-tree
============================ =============================================================================

Pins and supplies
-----------------

The hit streams enter on the west edge, streams 0 and 1 in the north logic band and 2 and 3 in the south band. Trigger
primitives and records leave on the east edge. The APB port and ``pclk`` are on the north edge, and ``clk``, the resets,
``test_mode`` and the scan ports on the south edge, with ``clk`` at its middle (x 1440 um). The block is fed at the
ends of its TopMetal2 straps on the west and east edges. The chip's grid must join every strap end. The block's own
static drop is held to 1.5% of the supply, and the chip has the other 1.5% of the 3% limit.

Nothing of the block lies over the monitor keep-out from (1740, 1340) to (1940, 1540) um but TopMetal2 supply straps.
The monitor is placed there by the chip. The block's LEF leaves Metal1 to TopMetal1 open over the keep-out, and its
overlap outline leaves the keep-out out, so that the monitor can be placed and wired there.

Clocks and resets
-----------------

``clk`` runs at 150 MHz and ``pclk`` at 50 MHz, asynchronous to each other. The block's insertion from the ``clk`` pin is
at most 5.1 ns. Port budgets count from the mean clock arrival at the block's registers, so the chip balances its tree to
the insertion that the block's Liberty view gives. In scan shift both clocks run at 25 MHz from one tester clock.

``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized inside the block. ``test_mode`` bypasses the
synchronizers, so a tester drives the resets directly.

Bring-up
--------

The segment tables are never cleared, so software writes every entry of both tables of each partition before it
enables a stream. After a core reset, each partition clears its vote tables in 256 cycles, and STATUS bit 0 of the
partition reads 1 when it is done. Streams are then enabled by one write of CTRL, so they join at one tick.

Scan
----

The block has 8 chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Each holds a segment of the top's flops and two
partition chains. The chain between ``pclk`` and ``clk`` flops has a lockup latch. ``scan_en`` and ``test_mode`` are 1
while shifting, and the SRAMs are not accessed.

Known limitations
-----------------

A crossing whose collection hit arrives in a later tick than both of its induction hits is not found. Drifting charge
can give this order, so some crossings are lost. *nemophila-trg design review* lists the case as open.
