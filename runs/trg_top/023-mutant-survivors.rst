Survivors of the top's mutant check
===================================

The mutant check of release 1.0 (run 021) left seven survivors at the top. Each was read from the check's own report
and from its mutated netlist, where a select input switches one change on. Several are narrower than their names
suggest, and the hand-planted copies of run 020 changed a whole line where sign-off changes one bit:

======  ======================================================================================================
mutant  change in sign-off's mutated netlist
======  ======================================================================================================
2       the merger's ``head_present`` of input 3 loses its asynchronous reset
5       in partition 2's hit window, bit 15 of slot 2, group 15 (V channel 55) takes
        ``~1 & (bits | set)``, so that hits of V channel 55 are never stored in slot 2
8       in partition 2's emitter, the clock gate of queue entry 5 runs on the inverted clock
23      partition 2's synchronized reset is the ``rst_n`` pin. The report names the net after lane 0, but the
        changed select drives every reset register of the partition (273 register cells in the netlist)
91      partition 1's scorer has ``s7_write`` stuck at 1 at every place that reads it
98      the aligner of stream 2 gets ``keep = joined | joining``, without ``port_valid & enabled``
108     in partition 1's scorer, bit 1 of U group 0 (U channel 1) takes ``shift_half`` inverted in its
        previous-half flag, so the flag copies the current one on a write and holds on a half step
======  ======================================================================================================

Sign-off's mutant runs are two-state with random start values. Every survivor was planted in this form in a copy of
``rtl/`` by ``scripts/plant_top_survivors.py``, with the instance path limiting each change to the logic that the
mutated netlist changes, and the bench was built from that copy as sign-off builds it. With the cases of release 1.0,
all twelve runs passed on each of the seven, as in run 021. A planted copy is run as follows, with the build line
of sign-off's ``bench/build.log.cmd`` pointed at the copy::

    python3 scripts/plant_top_survivors.py /tmp/mut/rtl
    obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=window +period_ns=6.666 +mutant=5

Killed by the window run
------------------------

The window run's half-flag stimulus sent every U channel 0 to 7 in each tick, so each later write to U group 0 copied
channel 1's current flag into its previous flag before the half step, and mutant 108 saw the right flag. Its V hits
read from the window were on even channels only, and channel 55 is odd, so mutant 5 lost nothing. The window run now
ends with two short steps (``lone_channels`` in ``model/gen_top_cases.py``, commit 4283150):

- U channel 45 hits in 13 ticks and V channel 55 in every fourth, so that U channel 45 reads V channel 55 from each
  of the three slots in turn.
- U channel 1 hits alone in its flag group in tick 0x47FF, the last of a half, and again in tick 0x4800 behind ten
  collection hits, so that it reads its previous-half flag after the half step has been stored. Its vote is 6 where
  the flag was lost, 4.

The planted copies then fail the window run, and the original passes all twelve runs::

    mutant 5 planted in trg_top_tb.dut.u_matcher2.u_window
    ERROR            366393000: trigger primitive 129 is 4029003b, expected 4029004f
    BENCH FAIL

    mutant 108 planted in trg_top_tb.dut.u_matcher1.u_scorer
    ERROR            395577000 records: record 24000053c0001925, expected 24000053c00019a5
    BENCH FAIL

Proved to reach no output
-------------------------

Mutant 98 is proved by ``make formal-align-keep`` (``tests/formal/align_keep``, in ``make formal`` and CI). Since
``keep`` is an output that the stream control never reads, the changed copy has the original's registers, and one
copy is enough. The plant script refuses a stream control in which the name appears anywhere but its declaration and
its assignment, and it was seen to refuse a copy that reads ``keep``. The check proves, from a reset in the first
cycle and with every input free afterwards (both clock edges and the reset included), that ``port_valid & keep``
equals ``port_valid & enabled & (joined | joining)``. Each aligner reads ``keep`` only beside its own ``port_valid``,
so it sees the original's value. It holds because a CTRL write that clears an enable also clears ``joined``, and
``joining`` needs the enable. The same ``keep`` stuck at 1 must fail, and does::

    SBY 13:58:17 [keep_survivor] DONE (PASS, rc=0)
    SBY 13:58:18 [keep_control] DONE (FAIL, rc=0)
    formal-align-keep: survivor proved, stuck keep fails with a counterexample

Left as misses
--------------

Mutant 2 is equivalent by this reasoning. The core's reset is held over two rising edges at least by its
synchronizer, and the stream enables are cleared by the same reset. At every edge in reset, and at the first edge after
it, an enabled bit is 0, so a held head of input 3 is discarded and ``head_present`` loads ``queued | in_take``, which
the reset has made 0. The discard in that cycle moves nothing else, because a disabled input takes no part in the
merge. A miter of the original merger and sign-off's copy, with the enables from a register on the same reset and
every other input free, did not finish. With every clock edge and reset edge free, the prover stopped at frame 9 and
was ended after 5 minutes. With the gated flops written as flops with an enable on the clock's steps, the task ran
into its 600 s limit at frame 5, while a control with input 3's ready left out of reset failed in 6 s. Run again
for 40 minutes, with and without ``scan_en`` held at 0, it reached frame 6 and was ended undecided. That miter is
not committed, and the mutant stays listed.

Mutant 23 moves only the time at which partition 2 leaves reset, to two edges before the rest of the core. In those
two cycles every input of the partition comes from top registers that are still in reset, so the only register that
moves is the scorer's clear counter, and partition 2's vote tables are cleared two cycles before the others. Its STATUS
bit and its hit ready rise two cycles early. The hit ready is not seen at a pin, because an aligner holds more than 256
words, and fewer reach it before the clear ends, as a stream is enabled only by a CTRL write after the reset. An APB read samples STATUS through the request synchronizer in steps of one
``pclk`` cycle (three ``clk`` cycles). After 40 core resets, with reads from 60 to 99 ``pclk`` cycles after the pin
rose, the original and the planted copy read the same, 0 up to 81 cycles and 1 from 82. A read that lands in the two
cycles would depend on the phase of the two clocks at that point of a run, so no run checks it.

Mutant 8 loads queue entry 5 at the falling edge, with the same data, half a cycle before the original. An entry is
read only when the queue holds it, and the emitter reserves room for every unit in flight, so the entry being written
is never the one being read in that cycle. In a simulation without delays it is equivalent. In the layout it would
be a hold race, which timing sign-off covers. This was reasoned from the RTL, not proved, because the room reserved
depends on the partition's stages ahead of the emitter.

Mutant 91 writes the vote table from p7 in every cycle. With four lanes every induction unit in p7 is a write-back,
so the extra writes repeat the newest entry and the record of recent write-backs takes one entry per cycle, which
still covers the five cycles between a read and its use. After a reset, the stale p7 entry is written once the clear
ends, but the reset clears the half flags, so the first unit of that channel reads its votes as 0. This was reasoned,
not proved, since a proof would have to follow the vote tables.

Results
-------

Sign-off's mutant check was run again on this tree (``signoff run signoff/trg_top.toml --only mutants -j 2``, RTL
unchanged, so the draw is the same). It catches 5 and 108 with the window run, with the same lines as the planted
copies, and the other five stay::

    PASS  mutants      2 of 2 items passed, 1955 s
    5,all,caught,test=window,"rtl/trg_hit_window.sv:304: u_matcher2.u_window.roll_clear[2] stuck at 1 ..."
    108,control,caught,test=window,"rtl/trg_scorer.sv:503: u_matcher1.u_scorer.shift_half inverted ..."

======  ==========================================  =========================================================
mutant  outcome                                     where
======  ==========================================  =========================================================
2       miss, equivalent by reasoning, not proved   this record
5       killed                                      ``test=window``, in the planted copy and in sign-off
8       miss, timing only, reasoned                 this record
23      miss, seen only in STATUS timing            this record
91      miss, equivalent by reasoning, not proved   this record
98      proved                                      ``make formal-align-keep``
108     killed                                      ``test=window``, in the planted copy and in sign-off
======  ==========================================  =========================================================

==================================  =====================  ====================
figure                              run 021                this run
==================================  =====================  ====================
mutants caught, all                 26 of 30 (86.7%)       27 of 30 (90%)
mutants caught, control             17 of 20 (85%)         18 of 20 (90%)
window run                          3.9 s                  5.0 s
bench, 12 runs                      29.9 s                 32.7 s
==================================  =====================  ====================

The bench times are sign-off's ``rtl_simulation_s`` from ``--only bench -j 2`` on this machine, before and after the
change, and both runs passed all 16 items (``PASS  bench  16 of 16 items passed``). The window run simulates 396 us
against 361 us. About 2,000 cycles of that are the core stepping from tick 0x402C to 0x47FF, since the half-flag
stimulus ends in the first half of 0x4000 and the vote needs a half boundary after it.

Sign-off's mutant check ran every bench run on every mutant with the new cases. On the planted copies only the window
run was repeated with them, since it is the only case that changed. Not run: four-state simulation of the planted
copies, gate-level simulation of the changed bench, and a whole sign-off. Mutants 2, 8 and 91 stay open without a
proof, and 23 without a run that sees it.
