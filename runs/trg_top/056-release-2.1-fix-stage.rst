Run trg_top/056: release 2.1's top closed in the fix stage
=========================================================

Run trg_top/053's layout missed sign-off setup by 0.121 ns and had 10 scan enable pins over the slew limit. This run
keeps its RTL, floorplan, placement and tree settings and changes the H-tree's bar buffers and the fix stage. Each row
below is one whole top flow (``make route-trg_top``, 8 threads) in a build of its own, judged by the fix stage's
extraction and by sign-off's slack, electrical, clocks, crossings and routing checks (``signoff run ... --only``).

===== ============================================================ ===================== ===========================
run   change                                                       slow setup            what decided the next step
===== ============================================================ ===================== ===========================
12    the fix stage repairs the scan_en and test_mode trees with   extraction stopped    a short between
      their case analysis lifted                                   (RCX-0577)            clk_bar_west and clk_bar_east
14    bar buffers two rows off the H-tree's centre line            -1.455 ns after the   the setup repair's reroute
                                                                   fix stage             of the nets it changed
15    setup repair in an edit of its own, taken back if worse      -0.626 ns             2,019 nets rerouted for no
                                                                                         gain; edit kept wrongly
16    the edit compared on extraction, wires and all               -0.079 ns fix stage,  3 endpoints from
                                                                   -0.054 ns sign-off    u_rec_sram0 to the record
                                                                                         bank
17    a delay cell behind a clock gate whose registers take late   -0.072 ns fix stage,  sign-off's five layout
      data while their outputs have more than 0.5 ns to spare      +0.004 ns sign-off    checks pass
===== ============================================================ ===================== ===========================

Causes and fixes
----------------

* Both modes hold ``scan_en`` and ``test_mode`` constant, so the timer gave their nets no slew while sign-off checks
  every pin. The fix stage now repairs and counts the two trees' limits with the case analysis lifted. In run 053
  the leaves at ``u_records.g_bank[0]``'s scan enable pins were at 3.5 to 3.7 ns against 2.507.
* Legalization had left ``clk_bar_west_buffer`` on the row across the H-tree's centre line, where its TopMetal1
  landing met the east half's first via. The bar buffers now stand two rows off the line, and the H-tree stops if
  either is within 2.6 um of it.
* The setup repair takes out the detailed wires of every net it changes. In run 15 it changed a few cells, 2,019
  nets were routed again and the slow corner fell from -0.076 to -0.626 ns. The repair now runs in an edit that is
  taken back, wires and all, if the extraction then reads worse setup or worse failing hold. The hold misses that a
  reroute leaves are mended in the loop after it.
* The record bank of the north SRAM is placed across the SRAM row, and the repair moves no clock there. Its registers
  take the SRAM's read data late while their outputs have 0.97 ns to spare. A delay cell now goes behind such a
  clock gate (``u_records.g_bank[0]``'s capture gate and ``u_merger``'s record gate in run 17).

Run 17 (the layout of release 2.1)
----------------------------------

::

  eco: a delay cell behind u_merger.u_records_gate.u_gate, its registers' data -0.016 ns, outputs 3.722 ns
  eco: a delay cell behind u_records.g_bank\[0\].u_capture_gate.u_gate, its registers' data -0.066 ns, outputs 0.890 ns
  eco: setup edit taken back, setup -0.084 against -0.072 ns
  eco: 0 pins over their load limits, 0 over their slew limits
  check_flow trg_top func/slow: setup 0.0037 ns, hold 0.1042 ns, parasitics spef build/trg_top/final/trg_top_slow.spef
  check_flow trg_top func/fast: setup 2.1511 ns, hold 0.0263 ns, parasitics spef build/trg_top/final/trg_top_fast.spef

* Sign-off's layout checks (``--only``): slack, electrical (19 of 19), clocks, crossings and routing pass. Setup
  +0.004 ns at the slow corner, hold +0.026 ns at the fast corner.
* The flow gate passes in both modes at both corners with no router violation (the shift mode's slow setup is
  +17.92 ns).
* Own checks in the same build: hold cells 1.33% of the cell area, the rows at 80.6% against the band's 70% (listed).
* The fix stage's own extraction reads -0.072 ns where sign-off reads +0.004 ns, so the fix stage is pessimistic
  here by about 0.08 ns.
* The layout was copied from the run's build into the work build, where ``make route-trg_top`` on this tree found
  every stage up to date, and runs trg_top/057 and 058 judge it.

The margin is 0.004 ns. Not tried: a register after the pair compares in the aligner control's tick tree and in the
merger's hint and head paths, which are the next worst paths, as that changes the RTL and its latency cases.
