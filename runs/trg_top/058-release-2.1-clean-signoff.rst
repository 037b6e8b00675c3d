Run trg_top/058: clean release sign-off of release 2.1
=====================================================

One ``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 52f5a0b with an empty build folder and
an empty home folder. It built both levels from the RTL to the filled streams and judged them by the release bars,
then ran ``make signoff-own``. The whole run took 82 minutes at the default thread counts.

The rebuilt final DEFs have the sha256 of the work build: the partition 80dcf2b1... (release 2.0's) and the top
0945fa7d... (run trg_top/056).

::

  SIGNOFF PASS trg_matcher: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  mutants      2 of 2 items passed, 2248 s
  PASS  drc          3 of 3 items passed, 2586 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS trg_top: 31 passed; not applicable: frozen, rebuilt, faults

========================== ======================================================================================
check                      result
========================== ======================================================================================
partition (trg_matcher/036) SIGNOFF PASS, 30 checks; setup +0.047 ns, hold +0.018 ns
top                        SIGNOFF PASS, 31 checks; setup +0.004 ns (slow, ``u_align.following[1]`` to
                           ``release_valid``), hold +0.026 ns (fast); IR drop 0.119% VDD and 0.138% VSS; 152.4 mW
mutants                    survivors 2, 9, 23, 91 and 99; mutant 105 is killed by the part held_drain
flat timing                pass in all four sessions: func slow +0.004 ns, func fast +2.188 ns, worst hold +0.018 ns
clock report               insertion 3.054 ns slow and 1.283 ns fast, skew 0.651 and 0.215 ns, taps 4 and 1 ps
coupling                   pass, top 0.355 and partition 0.365 of the supply against 0.40
hold area, scan shift,     pass
reset check
utilization                top 80.6%, partition 78.6%, both listed
latency                    RV33 listed, the other cases pass
hand-off read-back         shift passes at both corners; func fails at both corners
========================== ======================================================================================

The hand-off read-back fails
----------------------------

::

  readback func slow: FAIL: setup -0.0383 ns here, in the flat run against 0.0040 ns, more than 0.002 ns apart
  readback func fast: FAIL: setup 2.0933 ns here, in the flat run against 2.1880 ns, more than 0.002 ns apart

The hand-off constraints turn each port budget into a plain delay from the clock edge, with the output captured at
the reference register's early arrival, and time hit1_ready at -0.039 ns at the slow corner. Its 3.0 ns budget is
missed because the path runs 2 mm from ``u_aligner1``'s ready register to the port on the west edge, on a
``sg13g2_buf_2`` that drives 0.385 pF (1.0 ns) and a ``sg13g2_buf_1``. Flat timing and sign-off read the same output
with the reference's late arrival, at +0.29 ns, so their worst path is the aligner control's release path at
+0.004 ns. At the fast corner the same output gives 2.093 ns against flat timing's 2.188 ns. Release 2.0's worst paths
were inside the block at both corners, where both readings agree.

The clock report's skew at the slow corner is 0.651 ns against the 0.7 ns limit (release 2.0: 0.417 ns), from the
first partition leaf at 2.257 ns to ``u_bridge.wdata[1]`` at 2.908 ns. Why that register arrives so late was not
traced.
