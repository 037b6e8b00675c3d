Lane count on the released RTL
==============================

Run 018 measured the partition's cells and sustained rate at ``LANES`` 2, 3 and 4, but its rates came from the RTL
before the collection-hit test, and its workload was taken out again because sign-off's partition bench may not
override ``LANES``. Both figures were measured again on the release 1.0 RTL (the committed ``rtl`` folder, tree
c99bc78, unchanged since 97c67b1) at commit 01d43a7.

``make sizing`` synthesizes the partition at each lane count of ``SIZING_LANES`` into ``build/sizing/lanes_N``.
``make sizing-rates`` copies the committed ``rtl`` folder, generates a case for each lane count with
``tests/sizing/sustained.py`` (the model ranks the segments for that lane count) and runs it in its own bench,
``tests/sizing/sizing_tb.sv``, which sets ``LANES`` by a define and does not use sign-off's bench configuration.
The case writes the segment tables of a frame 198 pitches tall and sets ``FRAME_HEIGHT`` to 198, so the collection
test runs (11 of the 780 candidates come from collection hits). It offers 40 ticks of 75 hits (6 collection, 33 U
and 36 V channels drawn at random) without a gap, with ``cand_ready`` high and a collection threshold of 3900. The rate
is the hits taken per 75 cycles over ticks 4 to 37. Every candidate and marker is checked against the model, and the
counters are read at the end.

=========  ========  ==============  ===========  =========  =============  =====================
``LANES``  cells     cells without   cell area    registers  hits per tick  run 018, before the
                     buffers                                                collection test
=========  ========  ==============  ===========  =========  =============  =====================
2          45,604    42,876          685,224 um2  6,716      44.78          44.78
3          48,111    44,949          724,929 um2  7,129      61.65          61.65
4          51,663    47,695          769,359 um2  7,532      75.00          75.00
=========  ========  ==============  ===========  =========  =============  =====================

The counts at four lanes equal those of the release's own synthesis (run 025). The rates equal run 018's, so the
collection test, which takes one cycle a hit, changes none of them. They match a partition that loses no cycle
besides the extra passes: at this frame an induction hit takes 1.734 passes on average with two lanes and 1.235 with
three, which gives 44.78 and 61.65 hits per tick.

Smaller frames have fewer segments per channel. A channel has four segments only in frames of 152 pitches and more,
and three in frames of 102 and more.

============  ========  ========  ========
frame         2 lanes   3 lanes   4 lanes
============  ========  ========  ========
100           75.00     75.00     75.00
150           51.49     75.00     75.00
198           44.78     61.65     75.00
============  ========  ========  ========

Only four lanes sustain 75 hits per tick at every frame height, so ``LANES`` stays at 4.

Cells by class
--------------

The early estimate of the partition was about 30,000 cells (run 003). To see where the 51,663 cells come from, the
partition RTL before the collection test (tree of commit cd23685) was synthesized at four lanes in the same way.

==================================  =================  ========  ========  ========
class                               before the test,   2 lanes   3 lanes   4 lanes
                                    4 lanes
==================================  =================  ========  ========  ========
flops                               7,365              6,716     7,129     7,532
clock gates                         177                174       177       180
buffers                             1,905              2,728     3,162     3,968
inverters                           4,980              5,659     5,707     6,255
and-or cells (a21o, a21oi, a22oi,   12,593             17,410    18,394    20,131
a221oi, o21ai)
other logic (nand, nor, and, or,    9,194              12,917    13,542    13,597
xor, mux, tie)
total                               36,214             45,604    48,111    51,663
==================================  =================  ========  ========  ========

The collection test adds 15,449 cells at four lanes and only 167 flops. The rest is logic: 7,538 and-or cells (2,798
of them a22oi and 3,117 o21ai, the cells that synthesis builds wide multiplexers from), 4,403 other gates, 1,275
inverters and 2,063 buffers. That fits run 019, which put most of the test's cells in the second pair of rotators,
which turn the U masks to the frame's first pair. A lane costs 2,500 to 3,600 cells, about 410 of them flops, so two
lanes would save 6,059 cells and still leave the partition 15,600 above the estimate. Without the collection test
the partition was already 36,214 cells, 7,365 of them flops, and the three hit masks and the dead mask alone hold
2,560 bits.

Commands
--------

::

    make -o build/trg_matcher/synth/trg_matcher.v sizing THREADS=2
    make sizing-rates THREADS=2
    make sizing-rates THREADS=2 SIZING_FRAME_HEIGHT=150
    make sizing-rates THREADS=2 SIZING_FRAME_HEIGHT=100
    mkdir -p build/sizing_before_rv3/rtl && git archive cd23685:rtl | tar -x -C build/sizing_before_rv3/rtl
    make -o build/trg_matcher/synth/trg_matcher.v sizing THREADS=2 SIZING=build/sizing_before_rv3 \
      MATCHER_RTL_COPY=build/sizing_before_rv3/rtl SIZING_LANES=4

``make sizing`` lists the partition's own netlist as a prerequisite, whose stage stamp holds ``THREADS``. At any
other value than 8 it would synthesize the release's partition in ``build/trg_matcher`` again, so ``-o`` holds that
netlist as it is. The three lane counts took 35 s to synthesize on two threads, and each run of ``make
sizing-rates`` about 6 s.

The bench was seen to fail on a bad input: a case generated for two lanes and run with four, by the target's
simulator command, gave 12 wrong words, candidates of one hit in slot order in place of rank order (first at word
102, ``expected 0803ce2b90001197 got 0803ce0280001117``), and ``BENCH FAIL``, on which the target's check for ``BENCH
PASS`` stops with an error.

Not run: lane counts 5 and 6, dead channels, stalls on the candidate port, frames other than 100, 150 and 198, and
any layout at two or three lanes. The cell classes are counted from the synthesis report's cell list, and the
synthesis slack, which is taken before any repair, is not compared.
