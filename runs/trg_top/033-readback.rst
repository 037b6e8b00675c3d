Run trg_top/033: the hand-off read-back in one timer, and a delay for each port
===============================================================================

In the first release 1.1 run (run trg_top/029) the read-back failed three port figures by 3.0 to 6.2 ps against its
2 ps bound. Each figure of the open timer's read-back was held to the original constraints timed in the layout tool.
Path by path, the required times of the generated constraints were the same in both timers, and the gaps came from
the timers:

- func slow, input_setup (``hit3_data[42]``): ``rebuffer1747`` (``sg13g2_buf_2``, 0.371 pF) reads 0.7855 ns in the
  layout tool and 0.7875 ns in the open timer. Both take the same pi model, and their effective capacitances differ
  (0.2433 against 0.2441 pF). The capture clock tree adds 0.9 ps.
- shift, output_setup (``scan_out[0]`` through ``u_matcher0``): the open timer reads 1.27 fF less on the partition's
  ``scan_out[1]`` net, which is exactly the coupling capacitance at the port node in the partition's SPEF, read with
  ``read_spef -path``. 59 of 61 such differences at ``u_matcher0``'s ports equal that coupling, up to 5.06 fF.
- An open-timer session of the original constraints read func slow output_setup at 0.592 ns against 0.402 ns. For an
  output delay with a reference pin, the open timer takes the reference register's late clock arrival without the
  shared path's credit (9.1807 ns), and the layout tool its early arrival with 0.0502 ns of credit (8.9412 ns).

The read-back now also times the handed-off constraints, netlists and parasitics in the layout tool
(``scripts/handoff/figures.tcl``, commit 1d184e9), and each judged figure is held to one from the same timer. The open
timer's setup and hold stay held to the flat run, and its gaps to the original are shown only.

The hand-off constraints gave each group of ports the credit of the group's worst path, so a port with less credit came
out optimistic, which no worst figure shows. Each port now gets a delay from its own worst path, and the read-back holds
each port's worst path in the layout tool to the original within 2 ps (commit 3822a57).

========================================  =======================  ==============================
input                                     check as before          check now
========================================  =======================  ==============================
release 1.1 views, 4 reports              fail (3.0, 6.2, 3.0 ps)  pass, within 0.1 ps
func slow SDC as func fast                fail                     fail
one scan_out delay 5 ps off (shift slow)  pass (+1.2 ps)           fail (-5.0 ps)
group delays on R14 (shift fast)          (not run)                fail, 35.5 ps at scan_out[2]
per-port delays on R14, 4 reports         (not run)                pass, 792 to 793 ports, 0.1 ps
========================================  =======================  ==============================

The first three rows come from the release 1.1 hand-off of run trg_top/029, checked as at commit 1d184e9 (before the
per-port figures), and the last two from the work build's layout R14 (run trg_top/032) with both changes. The
group delays' worst figures agree with the original, so the earlier check would not have seen them. The typ corner is not
read back. The open timer's flat timing (``make flat-timing``) still times an output delay with a reference pin in its own way, so its output figures read about 0.19 ns above the
layout tool's at the slow corner.
