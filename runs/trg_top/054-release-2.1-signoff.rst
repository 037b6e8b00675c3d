Run trg_top/054: sign-off of release 2.1 in the work build
==========================================================

Both levels of release 2.1 were judged by the release bars in the work build (``signoff run ... --release``), on the
partition rebuilt with release 2.0's final DEF and the top of run trg_top/053 (run 9, commit 13ec2da's layout; the RTL
and flow of commit 74ba599 give the same layout). This is not a clean ``make signoff`` from a fresh clone.

* Partition (run trg_matcher/035): **SIGNOFF PASS**, 30 checks. Setup +0.047 ns (shift, slow), hold +0.018 ns (fast),
  IR drop 0.030% and 0.039%, DRC and LVS clean, as release 2.0.
* Top: **SIGNOFF FAIL**, 28 checks passed, failed slack, electrical and record.

=========== ======== ==============================================================================================
check       verdict  items
=========== ======== ==============================================================================================
slack       FAIL     setup func slow -0.121 ns, u_rec_sram0 A_DOUT[19] to u_records.g_bank[0].value[19]; 95 of 13,041
                     endpoints, -4.17 ns in all; hold +0.038 ns (func and shift, fast)
electrical  FAIL     10 slews at the slow corner on the scan_en tree, worst u_records.g_bank[0].value[23] SCE 3.668 ns
                     against 2.507, behind buffers rebuffer1159 and rebuffer1094
record      FAIL     runs/signoff.csv holds release 2.0's top figures; this run was not recorded
crossings   PASS     7 of 7, the synchronizer stages stitched together
routing     PASS     4 of 4, no TopMetal1 fault at the H-tree root
clocks      PASS     16 of 16, slew 78 ps at the typical corner, port skew 0.149 ns
drc, lvs,   PASS
mutants,
gatesim,
equiv, ir
=========== ======== ==============================================================================================

The top's IR drop is 0.124% (VDD) and 0.135% (VSS). The mutants check passes with the survivors of earlier releases
and one new one, the aligner's ``reserved >= 8`` inverted in the end of a held drain.

``make signoff-own`` on the same layouts: flat timing fails func slow at -0.121 ns (the same path, worst boundary
setup +0.156 ns, worst boundary hold +0.156 ns), and passes the other three sessions; the clock report gives insertion
2.749 and 1.276 ns, skew 0.400 and 0.265 ns and taps within 4 ps; the coupling check passes at both levels (0.365 and
0.354); scan shift, the reset check, hold area (1.55%) and the latency cases pass, with RV33 and utilization listed.
The hand-off read-back passes all four sessions, every judged figure within 0.002 ns. ``make signoff-own`` exits 2
for the flat timing miss alone.
