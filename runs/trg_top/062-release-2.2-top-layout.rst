Run trg_top/062: release 2.2's top layout and its recorded sign-off
===================================================================

The top was laid out again from the RTL of run trg_top/061 by release 2.1's flow, with the partition of release 2.0 as
its abstract. The first try stopped in the clock tree script: legalization had put the west bar buffer on the row
across the centre line (1436.40 to 1440.18 um against a centre at 1440.00 um). The script now moves that buffer down
by an even number of rows (commit 02e3964), and the second try ran to the filled stream in about 9 minutes at 8
threads.

======================================== ================== ==================
figure                                   release 2.1 (058)  release 2.2 (062)
======================================== ================== ==================
cells after synthesis (top)              23,246             24,558
repair stage, slow setup (estimate)      n/a                +0.240 ns
fix stage, slow setup (own extraction)   -0.072 ns          -0.090 ns
sign-off setup, slow                     +0.004 ns          +0.019 ns
sign-off hold, fast                      +0.026 ns          +0.036 ns
cell area (top)                          696,035 um2        709,111 um2
utilization of the logic rows            80.6%              82.1%
hold cells                               1.33%              1.53%
clock skew, slow and fast                0.651, 0.215 ns    0.411, 0.227 ns
power                                    152.4 mW           152.8 mW
======================================== ================== ==================

The worst path at both the fix stage and sign-off is still the aligner control's release path, here from
``u_aligner2.port_data[33]`` (behind the port register's clock gate) to ``u_align.release_valid``. The fix stage's
setup edit read -0.103 ns against -0.090 ns and was taken back, as the stage allows.

``signoff run signoff/trg_top.toml -j 6 --record`` on this layout gave SIGNOFF PASS with 30 checks (record not
compared) in 44 minutes and wrote runs/signoff.csv. The mutant check's survivors are the five of release 2.1 (2, 9, 23,
91 and 99). ``make signoff-own`` in the same work build passed flat timing (setup +0.019 ns func slow, hold +0.018 ns
func fast), the clock report, coupling (0.353 top, 0.365 partition), scan shift, hold area and the reset check. The
utilization rows of both levels and RV33 stay listed. The hand-off read-back now fails only at the slow corner in
function mode, on ``hit3_ready`` (-0.020 ns as handed off, +0.24 ns at sign-off), so the fast corner's row in
``signoff/pending`` was taken out and the slow one rewritten. ``make latency`` gives the figures of run trg_top/045 at
the RTL and on the netlist (RV33 at 21 and 24 cycles).
