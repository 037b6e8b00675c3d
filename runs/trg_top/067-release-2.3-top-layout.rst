Run trg_top/067: release 2.3's top layout and its recorded sign-off
===================================================================

The top was laid out from the RTL of run trg_top/066 by release 2.2's flow, unchanged, with the partition of release
2.0 as its abstract, at 8 threads. Seven layouts were made, each from a commit that mended what the one before it
showed. Each took 13 to 15 minutes to the filled stream, and ``signoff run signoff/trg_top.toml --only slack`` judged
each one's timing.

======== ======== ================ ======================= ===================================================
layout   commit   cells at         fix stage, slow setup   sign-off slow setup, worst path
                  synthesis        (own extraction)
======== ======== ================ ======================= ===================================================
a        f9f905f  25,104           no route                global route failed (GRT-1285, 918 nets across
                                                           782 tracks north of the SRAM band)
b        5e918fc  24,621           -0.109 ns               -0.056 ns, ``u_aligner0.port_data`` to
                                                           ``u_align.release_valid``
c        63f0d7d  24,507           -0.200 ns               -0.108 ns, ``hit3_data[26]`` to its port register;
                                                           -0.051 ns ``hit1_valid`` to ``u_align.bound_held``
d        a864386  24,395           -0.210 ns               -0.205 ns on the north record bank's read data;
                                                           -0.064 ns ``u_aligner2.port_data`` to its
                                                           ``hit_ready`` through the control; -0.059 ns to
                                                           ``u_align.release_tick``
e        0ea6784  24,785           -0.060 ns               +0.019 ns, ``u_aligner3.port_data`` to
                                                           ``u_align.release_tick``; hold +0.026 ns; clock
                                                           slew 323 ps at one register (typical corner)
f        99c5102  24,785           -0.080 ns               +0.023 ns; hold +0.030 ns; clocks pass, but the
                                                           project's clock report reads 1.066 ns of skew
g        abaa9b1  24,785           -0.070 ns               +0.019 ns; hold +0.026 ns; clocks pass
======== ======== ================ ======================= ===================================================

Layouts b, c and d each showed a path that the RTL change had lengthened, and the commit after each one mends it: the
release's ready from the pairs' half-period compares (b), the held bound's update without the hit port's take and the
release tick without an enable from the excursion (c), and the bounds capped for the release tick without the forward
test, with each aligner's ready on its own compare again (d). On layout e, release 2.2's worst path, to
``u_align.release_valid``, reads +0.050 ns. The other misses of c and d, an input path through a small buffer and the record bank's read
data across a long wire, lie on paths that the change does not touch, and moved from one layout to the next with the
placement (release 2.2 read +0.28 and +0.08 ns on them).

Layout e passed sign-off's timing, but its clock check failed: the tree had put
``u_merger.g_input[0].hint_tick[6]``, south of the SRAM band, on a leaf buffer north of it, 313 um away, and its clock
pin read 323 ps of slew at the typical corner against 150. Commit 99c5102 adds a step to the top's fix stage that moves a
register more than 250 um from its leaf buffer to the nearest leaf net of the same tree within half that distance that
has fewer than 8 sinks. On layout f, which is layout e up to that step, it moved six registers by 6 to 117 um and left
four whose tree had no such leaf. There the register went to ``clknet_leaf_2_clk_top``, a leaf net that also feeds
``u_aligner0``'s port clock gate higher up the tree, and the project's clock report read 1.066 ns of skew at the slow
corner, from that register's 1.718 ns to 2.784 ns, against 0.7. Commit abaa9b1 lets the step take only a leaf net whose
buffer's clock arrives within 0.05 ns of the register's own buffer's. On layout g it takes ``clknet_leaf_138_clk_top``,
44 um away, for that register, makes the other five moves as before, and the clock report reads 0.523 ns (slow) and
0.230 ns (fast).

Layout g is release 2.3's top. Its routed rows stand at 84.1% by the detailed placer, against release 2.2's 83.2% at
the same step, and the route has no violation. Its RTL differs from layout f's in comments alone (commit 8dd4411),
and synthesis gives a netlist byte for byte equal to layout f's.

``signoff run signoff/trg_top.toml -j 6 --record`` on layout g gave SIGNOFF PASS with 30 checks (record not compared)
in 44 minutes and wrote runs/signoff.csv. The mutant survivors are the five of release 2.2 (2, 9, 23, 91 and 99), and
mutants 7 and 11 were set aside by the check's rule.

========================================= ================== ==================
figure                                    release 2.2 (062)  release 2.3 (067)
========================================= ================== ==================
cells after synthesis (top)               24,558             24,785
fix stage, slow setup (own extraction)    -0.090 ns          -0.070 ns
sign-off setup, slow                      +0.019 ns          +0.019 ns
sign-off hold, fast                       +0.036 ns          +0.026 ns
cell area (top)                           709,111 um2        722,307 um2
utilization of the logic rows (own check) 82.1%              83.6%
hold cells                                1.53%              1.50%
clock skew, slow and fast                 0.411, 0.227 ns    0.523, 0.230 ns
static drop, VDD and VSS                  0.119%, 0.124%     0.152%, 0.131%
power                                     152.8 mW           152.6 mW
worst reset net coupling bound (top)      0.353              0.387
========================================= ================== ==================

``make signoff-own`` in the same work build passed flat timing (setup +0.019 ns func slow, hold +0.018 ns func fast,
worst boundary hold +0.192 ns), the clock report (insertion 2.923 and 1.276 ns, taps 5 and 2 ps), coupling, scan
shift, hold area, the reset check and all four sessions of the hand-off read-back, where ``hit3_ready`` reads
+0.092 ns at the slow corner as handed off. It then stopped on the pending row of the slow function-mode read-back,
which no longer fails, and that row was taken out. Utilization and RV33 stay listed. ``make latency`` gives the figures
of run trg_top/045 at the RTL and on the netlist.

