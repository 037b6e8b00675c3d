Run trg_top/053: release 2.1's top laid out from this tree's RTL
================================================================

Release 2.1's top was laid out by the top's flow (``make route-trg_top``, 8 threads) from the RTL of runs trg_top/051
and 052, with release 2.0's partition (final DEF sha256 80dcf2b1..., the same as release 2.0's) and the pins of
``flow/trg_top/pins.tcl``. Each run below is one whole flow. The figures are the slow corner's setup on the fix
stage's extraction (the kit's rules with 12% more capacitance, as sign-off extracts), unless said otherwise.

===== ======================================================= ==================== ==================================
run   change                                                  slow setup           what decided the next step
===== ======================================================= ==================== ==================================
1     new RTL, placer's pins                                  -0.964 ns            the fix stage's edit went from
                                                                                   -2.27 to -0.88 and back to -0.96
2     pins from release 2.0, early word chosen in a register  -0.243 (extracted),  the fix stage rewired 10,178 nets
                                                              -3.172 after the fix after raising 545 scan_en and
                                                                                   test_mode buffers
3-5   RTL retimed (hit port paths end in the aligner, marker  -0.53 to -2.20       paths from u_align.release_tick
      count and pop pulses registered)                        (extracted)          through the aligners' pop and cap
6-8   the top flow's scan_en and test_mode trees built at     -2.08 in the repair  the detailed route left 13 to 138
      placement, SRAM read flops fixed beside their pins,     on extracted wires   violations a call over
      setup repaired on sign-off's slow extraction (run 8                          u_rec_sram0
      with the merger's view of each stream's next tick)
B     as 8, with the SRAM read flops left to the placer       -0.234 after the     routed with no violation; paths
                                                              fix stage, hold      from the aligners' fifo heads to
                                                              +0.015               their caps
C     as B, the cap made from the previous cycle's head       global route failed  congestion east of u_rec_sram0
9     as B, in the work build (commit 13ec2da)                -0.234, hold +0.015  the release 2.1 layout
===== ======================================================= ==================== ==================================

The scan stitching keeps each synchronizer's second stage right behind its first (crossings failed on
``u_apb.u_busy_sync.stage1`` in run trg_top/049), and the H-tree's TopMetal1 spacing strips keep clear of the tree's
own wires and via pads (the routing fault at 1439.4, 1436.2 um in run 049 is gone).

Run 9 (the layout of release 2.1)
---------------------------------

* Flow gate (``make check-flow-trg_top``, each corner on its own parasitics, both modes): func slow setup -0.121 ns
  (total -4.17 ns), hold +0.038 ns at the fast corner, shift slow +18.03 ns; no router violation. The setup miss is
  listed in ``signoff/pending``.
* Worst paths on the fix stage's extraction: an aligner's fifo read pointer to its cap (-0.23 ns), the merger's
  candidate heads and tick to its record registers (-0.19 ns), the aligner control's ``following`` to
  ``release_valid`` (-0.17 ns) and a port register to a join tick register (-0.17 ns).
* Floorplan and scan check pass. Hold cells 1.55% of the cell area. Utilization of the rows 80.5% against the band's
  70%, listed.
* The global route of this RTL is at the edge of congestion east of u_rec_sram0 (GRT-9012: up to 150% near 1137.6,
  1526.4 um in run C), so a change of a few flops in the aligners decided whether it routed at all.

Not done: no timing run with the upper layers' capacity cuts lowered over the SRAM band, and no retiming of the cap
that keeps the floor fresh; both are the next steps for the setup miss.
