Hand-off views
==============

``make handoff-trg_top`` builds the block's views into ``build/handoff/`` from the routed layout, after the route and
the stream where their inputs changed. This run has the flow of commit 7e505e0 on the RTL of commit 1870728 and the
partition views and layout of run 009. Its layout is the same as run 010's, line for line in the DEF.

========================== ======================================================================================
view                       content
========================== ======================================================================================
``trg_top.gds``            the stream with the cells', SRAMs' and partitions' layouts merged, 415 cells
``trg_top.lef``            outline, 408 signal pins, the TopMetal2 supply straps as pins, obstructions
``trg_top_<corner>.lib``   Liberty of the slow, typical and fast corners
``trg_top.v``              the routed netlist without fill cells
``trg_top_<corner>.spef``  the top's parasitics of run 011's kind
``trg_top_func.sdc``       the constraints of the function mode, and ``trg_top_shift.sdc`` of scan shift
``htree.tcl``              the script that draws the H-tree
========================== ======================================================================================

The abstract takes the signal pins, with their antenna figures, from the layout tool's abstract. VDD and VSS each have
57 TopMetal2 straps across the die as their pins. Metal1 to TopMetal1 are obstructed over the whole die but the
monitor keep-out from (1740, 1340) to (1940, 1540) um, where the block has nothing of its own, and the overlap outline
leaves out the keep-out too, so that the chip can place the monitor there. TopMetal2 is obstructed between the straps,
over the keep-out as elsewhere. The tool's own abstract blocked every layer over the whole die and gave the supplies
only the squares at the strap ends.

Each Liberty view comes from a session with only its corner's libraries, the partition's view of that corner among
them, reads that corner's parasitics before the constraints, and takes the function mode's constraints without
``set_driving_cell``. For a sharp edge the views give these clock tree delays, in ns:

=========  ==============  ==============
corner     ``clk``         ``pclk``
=========  ==============  ==============
slow       1.716 to 2.218  2.320 to 2.420
typical    1.122 to 1.443  1.448 to 1.523
fast       0.786 to 1.006  0.955 to 1.018
=========  ==============  ==============

The layout tool warns that the views leave out path exceptions given with ``-through`` or ``-to``.

``build/trg_matcher/final/`` holds no partition parasitics yet, so the target says so and leaves
``trg_matcher_<corner>.spef`` out. The views took 20 s with 4 threads, after a route of 4 minutes.
