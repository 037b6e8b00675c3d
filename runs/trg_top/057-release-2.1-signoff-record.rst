Run trg_top/057: sign-off of release 2.1's top in the work build, recorded
=========================================================================

Release 2.1's top of run trg_top/056 was judged by ``signoff run signoff/trg_top.toml -j 6 --record`` in the work
build, with the partition of run trg_matcher/035 (release 2.0's final DEF, SIGNOFF PASS by the release bars). The
release bars and ``--record`` may not be given in one run, so the figures were written in this run of their own,
and the clean release run (run trg_top/058) compares with them. This is not a clean run from a fresh clone, and the
bench is that of commit 7c93dd1, before the part held_drain.

::

  PASS  electrical   19 of 19 items passed, 170 s
  PASS  slack        42 of 42 items passed, 172 s
  PASS  clocks       16 of 16 items passed, 336 s
  PASS  lvs          12 of 12 items passed, 1340 s
  PASS  mutants      2 of 2 items passed, 2326 s
  PASS  drc          3 of 3 items passed, 2470 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS trg_top: 30 passed; not applicable: frozen, rebuilt, faults, record

============================= ================= =================
figure                        run trg_top/054   this run
============================= ================= =================
setup slack, slow             -0.121 ns         +0.004 ns
hold slack, fast              +0.038 ns         +0.026 ns
cells after synthesis         23,246            23,246
cell area                     695,547 um2       696,035 um2
wire length                   (not recorded)    3.215 m
power                         (not recorded)    152.4 mW
timed endpoints               (not recorded)    31,966
============================= ================= =================

The mutants check passed at its bar with six survivors, among them mutant 105 (``reserved >= 4'd8`` inverted in
``u_aligner0.drain_blocked``), since this bench has no part that holds a drain with the FIFO full. The part
held_drain (commit 4861096) fails on that mutant made by hand, and the clean run's mutant check is the first to run
with it. The whole run took about 56 minutes at ``-j 6``, most of it in drc (2,470 s) and mutants (2,326 s).
