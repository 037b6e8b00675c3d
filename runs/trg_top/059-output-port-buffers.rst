Run trg_top/059: larger buffers on the top's output paths, not kept
==================================================================

Run trg_top/058's hand-off read-back failed on hit1_ready, whose output budget the hand-off constraints read at
-0.039 ns at the slow corner. Three fix stages on the same route tried larger drives on the worst paths of the
outputs that the fix stage's own timing read under a margin. Each edit placed only the changed cells and routed
only their nets again, and each was judged by the flow gate on sign-off's per-corner extraction.

====== ================================================ ============== =========================================
try    cells raised                                     nets rewired   flow gate, func slow setup
====== ================================================ ============== =========================================
1      hit1_ready's register (sdfrbpq_1 to _2), buffer  8              -0.0056 ns
       and output buffer (margin 0.25 ns)
2      buffers and inverters of nine outputs, registers 55             -0.0030 ns
       kept (margin 0.5 ns, 42 cells)
3      the same for four outputs (margin 0.3 ns, 14     19             -0.0063 ns
       cells)
====== ================================================ ============== =========================================

Run trg_top/058's layout reads +0.0037 ns there. In each try the worst path moved back to the aligner control's
release path, whose margin is a few picoseconds, as the incremental global route shifted neighbouring wires and, in
try 1, the register's clock and reset leaves were routed again. The fix stage's own timing read hit1_ready at
+0.237 ns, where the hand-off session reads -0.039 ns, so its margin had to be set well above zero to select that
output at all.

None of the tries was kept. The fix stage is as in run trg_top/056, and ``make route-trg_top`` gives that layout
again (final DEF sha256 0945fa7d...). The hand-off read-back's two function-mode sessions are listed in
``signoff/pending``. Margin on the release path, such as a register after the pair compares in the aligner control's
tick tree, has to come first, and the output buffers after it.
