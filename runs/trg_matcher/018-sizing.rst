Lane count from the sustained rate
==================================

A hit with more active segments than lanes takes one pass for every ``LANES`` segments, so the lane count trades
the partition's cells against its rate. ``make sizing-workload`` measures the rate. For each lane count of
``SIZING_LANES`` it generates the run ``sustained`` of the case generator, with the model ranking segments for that
lane count, into ``build/sizing/lanes_N/cases``, and runs the partition bench on a copy of the committed ``rtl``
folder with the bench parameter ``LANES`` set to N. Every candidate and marker is checked against the model.

The segment tables are those of a frame 198 pitches tall, written by the model's frame geometry, so each induction
channel has its own segment count. This height gives the most segments of any frame: 2.97 a channel, with two
segments on 106 of the 400 induction channels, three on 200 and four on 94. The bench offers 40 ticks of 75 hits
(6 collection, 33 U and 36 V channels drawn at random) without a gap, and ``cand_ready`` stays high. The rate is
taken over ticks 4 to 37. A collection threshold of 3900 passes about one collection hit in twenty, which holds the
load at 0.26 candidates a hit (769 candidates for 3000 hits), so the lanes and not the candidate port set the rate.

The rates were measured on the committed RTL of commit 3595398, which has no collection test and no
``FRAME_HEIGHT``, so the case leaves that register at 0 and collection hits give no candidate. A collection hit
takes one cycle in either RTL, so the collection test is not expected to change the rates. The cell figures come
from ``make sizing`` (synthesis only) on the partition RTL with the collection test, before it was committed, and
complete in size.

==============  ============  ==============  ===========  ==============
``LANES``       cells         cell area       registers    hits per tick
==============  ============  ==============  ===========  ==============
2               45,604        685,224 um2     6,716        44.78
3               48,111        724,929 um2     7,129        61.65
4               51,663        769,359 um2     7,532        75.00
==============  ============  ==============  ===========  ==============

The rates match a partition that loses no cycle besides the extra passes. At this frame an induction hit takes
1.735 passes on average with two lanes and 1.235 with three, so a tick of 6 collection and 69 induction hits takes
125.7 and 91.2 cycles, which is 44.8 and 61.7 hits per tick. The earlier figure of 56 hits per tick for two lanes
came from other tables and does not apply to a frame of this height.

The same workload at other frame heights shows where the lane count starts to matter. A channel has four segments
only in frames of 152 pitches and more, and three in frames of 102 and more.

============  ========  ========  ========
frame         2 lanes   3 lanes   4 lanes
============  ========  ========  ========
100           75.00     75.00     75.00
150           51.49     75.00     75.00
198           44.78     61.65     75.00
============  ========  ========  ========

Every lane count is above 30,000 cells. The count nearest it that still sustains 75 hits per tick at every frame
height is 4, so ``LANES`` stays at 4.

Commands::

    make sizing-workload THREADS=4 SIZING_FRAME_REGISTER=0
    make sizing-workload THREADS=4 SIZING_FRAME_REGISTER=0 SIZING_FRAME_HEIGHT=150 SIZING=build/sizing_h150
    make sizing-workload THREADS=4 SIZING_FRAME_REGISTER=0 SIZING_FRAME_HEIGHT=100 SIZING=build/sizing_h100

The target was seen to fail twice on a bad input: on a case generated for two lanes and run with four (12 wrong
words) and on a case that writes ``FRAME_HEIGHT`` run on the RTL before the collection test (820 words expected, the
collection candidates missing). Each run of three lane counts took about 10 s on four threads.

Not run: the workload on committed RTL with the collection test, which has not yet been committed, the workload
with dead channels or stalls on the candidate port, frames other than 100, 150 and 198, and
lane counts 5 and 6. The cell figures were not repeated by this run.
