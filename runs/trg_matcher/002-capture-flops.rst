Read-capture flops beside the SRAMs
===================================

With the 192 capture flops of the stand-in fixed beside their SRAM pins, the SRAM read paths met timing at placement,
and the worst setup slack at the slow corner rose from -0.97 ns to -0.317 ns.

============================  ==========  ==========
figure                        run 001     run 002
============================  ==========  ==========
worst setup slack (ns)        -0.970      -0.317
total negative slack (ns)     -35.08      -7.09
worst hold slack, ideal (ns)              -0.399
cells after placement                     35,109
cell area (um2)                           556,720
logic row utilization                     65.5%
============================  ==========  ==========

The paths that still miss come from the stand-in's own logic, ten levels from ``p2_channel_q`` to ``vote_q``, and from
``test_mode`` through the reset synchronizer's bypass to the recovery checks of every flop (-0.20 ns): the flow's
constraints leave ``test_mode`` free with a 2 ns budget, so its tree to 4,000 reset pins is timed at the functional
period. The hold misses at placement are at the SRAM inputs and are left to the repair after the clock tree.

The scan chains were stitched as four chains of 1,063 flops, and ``scan_en`` drives eight buffers. The floorplan check
passed on this layout. A copy of the DEF with ``u_vtable`` turned from MX to R0 failed it, as it should::

    FAIL  u_vtable.u_sram orientation R0, MX expected
    floorplan check: FAIL (1)

Routing, the clock tree and sign-off were not run on the stand-in.
