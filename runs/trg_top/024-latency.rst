Hit to merged candidate, measured inside the block
==================================================

Sign-off's top bench sees only the ports, so the release README bounded the hit to merged-candidate latency at 19
cycles from the partition's 11 cycles and the plan's stage counts. ``make latency`` now measures it at the merger's
output, on the release 1.0 RTL and on the synthesized netlists of the release build, at commit 01d43a7.

The bench ``tests/latency/latency_tb.sv`` instantiates ``trg_top`` and reads the merger's output registers
(``u_merger.record_valid`` and ``record_data``) by hierarchical reference. On the netlist these registers keep their
names, and ``tests/latency/probe.py`` writes the references from the top's netlist. The case comes from
``tests/latency/gen_latency.py``: it writes the partitions' tables over APB, enables all four streams and then drives
them aligned, each stream offering the same number of words in the same cycles, with ``tp_ready`` and ``rec_ready``
high. The partition model gives every module's candidates and the word that made each. The bench checks every merged
record against them in each module's order and counts the cycles from the rising edge that takes the hit at
``hitN_*`` to the rising edge after which its candidate stands at the merger's output. The partition bench counts its
11 cycles in the same way. No stream was held by ``hitN_ready`` in any phase.

The case has three phases:

* sparse: 12 ticks, three ticks apart and drained for 60 cycles, in which the last word of each module's tick is a
  V hit with 0, 1 or 4 candidates, in one, two or all four modules at once (the tick patterns of the top bench's
  latency run)
* crowded: 2 ticks in which all four modules give a V hit with 4 candidates
* load: 20 ticks of 75 hits a stream without a gap, 6,000 hits and 1,255 records

======================================  ===============  ===============  =======
figure                                  RTL              netlist          hits
======================================  ===============  ===============  =======
sparse, first candidate                 15 to 16         15 to 16         20
sparse, fourth candidate                18               18               10
crowded, first candidate                15 to 16         15 to 16         8
crowded, fourth candidate               21 to 22         21 to 22         8
load, first candidate                   13 to 30         13 to 30         1,043
======================================  ===============  ===============  =======

The figure for the README is 18 cycles for the fourth candidate and 16 for the first, against the plan's limits of
20 and 17. The netlist run gave the same cycle for every record. It reads the top's synthesized netlist
(``build/trg_top/synth/trg_top.v``) with the four partitions as the partition's synthesized netlist, the kit's cell
and SRAM models and no specify blocks, so it is a check of function and cycle count, not of delays.

The RTL run also splits each first candidate at the partition's ports:

=======  ===================  ====================  ==========================
phase    to the partition     in the partition      partition port to merger
=======  ===================  ====================  ==========================
sparse   3 (5 in the first)   8                     4 to 5 (2 in the first)
crowded  3                    8                     4 to 5
load     3                    8 to 15               2 to 19
=======  ===================  ====================  ==========================

The top takes 3 cycles before the partition, against the plan's budget of 5, and the merger 4 or 5, against 3.
Every sparse candidate is the first of its tick at the merger, and under load, where the merger is often in the
candidate's tick already, it passes a candidate in as few as 2 cycles. The extra cycles of the sparse case would
then go to starting a tick. This was read from the figures and not traced in the RTL. The first tick after the join
differs by two cycles on each side and gives the same 15. The fourth candidate leaves the partition 3 cycles after
the first, as the partition bench measures, and the merger passes it on without delay when one or two modules give
four candidates in the tick. When all four do, 16 candidates meet the merger's two a cycle, and the last leaves at 21
or 22 cycles. The plan does not say whether its limits cover such ticks, and the crowded ticks exceed the
fourth-candidate limit by two cycles. Under load, the first candidate waits up to 15 cycles in the partition and up
to 19 between the partition's port and the merger's output, 30 cycles at most in all.

Commands::

    make latency THREADS=2
    make latency-rtl THREADS=2 LATENCY_ARGUMENTS=+fourth_limit=17
    make latency-netlist THREADS=2 LATENCY_ARGUMENTS=+first_limit=14

The RTL and netlist runs took 8 s together on two threads. The bench fails when a sparse hit's first candidate
exceeds 17 cycles or its fourth 20, and both limit runs above failed as they must (``fourth candidate of a sparse
hit 18 cycles after the hit, limit 17``; ``first candidate of a sparse hit 16 cycles after the hit, limit 14``). A
case with one expected record changed failed with ``module 2 record 2: expected 9803512cb000111f got
9803512cb0001119``. The probe script fails on a netlist without the merger's registers, as seen on the partition's
netlist.

An earlier form of the bench took each stream's words in a monitor at the same falling edge as the stream's driver,
which left the first word shown for a second cycle. The partition then took it twice, which looked like a fault of the
aligner. The top bench's workload run, checked for the same thing, passes every word once, and the drivers now take
their own words.

Not run: the routed netlists, timing-annotated simulation, streams that are not aligned or that stall, and hits with
two or three candidates.
