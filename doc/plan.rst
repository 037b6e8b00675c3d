nemophila-trg implementation plan
=================================

nemophila-trg is the trigger core of a liquid-argon TPC readout concentrator. It takes four hit streams, one per anode
module, finds wire crossings in each module with a hardened matcher partition, merges the candidates by tick, counts
crossings in a sliding window to issue trigger primitives, and keeps the last 512 candidate records for readout. It is
built in IHP SG13G2 at 150 MHz (period 6.666 ns), as one block of about 136,000 cells and 22 SRAMs.

Ports, registers and the outcome of colliding requests are in *nemophila-trg interface*. This document gives the function,
the numbers that verification needs, the floorplan and the clocking.

Levels
------

========= ================ ===================================================================
level     module           contents
========= ================ ===================================================================
top       ``trg_top``      spine logic, six SRAMs, four ``trg_matcher`` instances as hard macros
partition ``trg_matcher``  one module's matcher, four SRAMs
========= ================ ===================================================================

Instances ``u_matcher0`` to ``u_matcher3`` serve modules 0 to 3 and sit at NW, NE, SW and SE. The partition takes no module
number. The top adds it when it merges.

The sizing parameter ``LANES`` is the number of matcher lanes in a partition. It is planned at 4 and accepted from 2 to 6. A
channel has at most four segments, so a hit takes one pass when ``LANES`` is 4 or more.

``LANES`` takes the lowest value at which a partition sustains 75 hits per tick in every frame. The workload holds the
segment tables of a frame 198 pitches tall, which has the most segments of any frame (four on 94 of the 400 induction
channels), and offers 75 hits in every tick without a gap, with ``cand_ready`` high.

========= ========== ============== ========== ==================== ====================
``LANES`` cells      cell area      registers  hits per tick,       hits per tick,
                                               frame 198            frame 150
========= ========== ============== ========== ==================== ====================
2         45,604     685,224 um2    6,716      44.78                51.49
3         48,111     724,929 um2    7,129      61.65                75.00
4         51,663     769,359 um2    7,532      75.00                75.00
========= ========== ============== ========== ==================== ====================

The cells come from ``make sizing`` and the rates from ``make sizing-rates``, both on the release 1.0 RTL (run
trg_matcher/026). A hit with more segments than lanes takes more than one pass, so three lanes keep the rate only in
frames below 152 pitches and two lanes only below 102. ``LANES`` is therefore 4.

The first estimate of a partition was about 30,000 cells, and the lane count was to come as near it as the rate allows.
No lane count comes near it: a lane costs 2,500 to 3,600 cells, and two lanes still take 45,604. The difference lies in
the rest of the partition. Without the collection-hit test it synthesized to 36,214 cells at four lanes, 7,365 of them
flops. The test adds 15,449 cells but only 167 flops (7,538 and-or cells, 4,403 other gates, 1,275 inverters and 2,063
buffers), most of them in the rotators that turn the U masks to the frame's pairs (run trg_matcher/019), which brings
the partition to 51,663 cells.

Clocks are ``clk`` (core, 150 MHz) and ``pclk`` (APB, 50 MHz, asynchronous to ``clk``). Modes are ``func`` and ``shift``. In
``shift`` both clocks run at 25 MHz, ``test_mode`` and ``scan_en`` are 1, and every flop shifts. Resets are ``rst_n`` for the
core domain and ``presetn`` for the APB domain, both active low with asynchronous assertion. Each level synchronizes its own
reset, and ``test_mode`` bypasses the synchronizers.

Module geometry
---------------

A module has 640 channels.

============= ============ ============================
channels      plane        index in plane
============= ============ ============================
0 to 119      collection   wire 0 to 119 of face 0
120 to 239    collection   wire 0 to 119 of face 1
240 to 439    U            channel minus 240
440 to 639    V            channel minus 440
============= ============ ============================

Induction wires wrap around the frame, so an induction channel crosses each face in one or more segments. Along a face,
one collection pitch is 5/6 of an induction pitch, and U and V slope in opposite directions. Following an induction wire of
in-plane channel *n* across collection wire *c* of face *f*, the other induction plane's channel at the crossing is

   O(n, f, c) = (P(c) + 100 f - n) mod 200, with P(c) = floor((10 c + 3) / 6)

P(c) is 5c/3 rounded to the nearest integer, so the predicted channel advances by 1 or 2 per collection wire. The formula
is the same from U to V and from V to U. The offset of 100 is the back face's shift of half the wrap period. The model's
test set checks O against crossings computed from wire coordinates.

In face coordinates measured in induction pitches, collection wire *c* lies at x = 5c/6, U channel *n* runs along
x - y = n + 50 f and V channel *m* along x + y = m + 50 f, both modulo the wrap period of 200, and the frame is *H* pitches
tall, with *H* from 1 to 200. U channel *n* crosses wire *c* of face *f* inside the frame when its crossing height
(5c/6 - n - 50 f) mod 200 is below *H*, which for whole *H* is the same as

   k(n, f, c) = (floor(5c/6) - 50 f - n) mod 200 < H

A U and V pair that crosses wire *c* is inside the frame when its U channel is, so V channel *m* crosses wire *c* inside the
frame when k(O(m, f, c), f, c) < *H*. The V wire's own crossing height differs from the U wire's by at most 1/3 pitch, and
one rule for the pair keeps a crossing near the frame's edges from being inside for one plane and outside for the other.
As *c* runs along a face, k changes by at most 2 per wire and wraps at most once, so a channel crosses a face in at most
two segments and the frame in at most four. The segment tables list these segments, and the configuration register
``FRAME_HEIGHT`` holds *H* (*nemophila-trg interface*, section Partition registers). Both must describe the same frame.

Words
-----

Hit word (48 bits), on every hit port:

======== ========== ===========================================================
bits     field      meaning
======== ========== ===========================================================
47       last       final word of its tick
46       empty      the tick has no hits; the word only marks the tick
45:30    tick       tick number, 500 ns per tick, compared modulo 2^16
29:20    channel    0 to 639; 640 and above are invalid
19:12    peak       peak time within the tick
11:0     charge     integrated charge
======== ========== ===========================================================

Every stream carries its ticks in order, and may leave out ticks. Every tick that it carries ends with a word whose
``last`` is set, so an end of tick costs no cycle. A tick with no hits is one word with ``empty`` and ``last`` set. Within
a tick, words come in ascending channel order, so every collection hit comes before the induction hits of its tick. Tick
*a* is later than tick *b* when (a - b) mod 2^16 lies from 1 to 32767. Tick *a* has reached tick *b* when it is *b* or
later than *b*. Of two ticks exactly 32,768 apart neither is later, so neither has reached the other.

Candidate word (64 bits), on the partition's candidate port:

======== ================ ==================================================================
bits     field            meaning
======== ================ ==================================================================
63       marker           0 for a candidate
62:47    tick             tick of the hit
46       plane            0 for U, 1 for V
45:38    channel          channel in plane, 0 to 199
37:36    slot             segment slot, 0 to 3
35       face             face of the segment
34:28    first            lowest accepted collection wire of the segment
27:12    mask             bit i is set when wire first + i is accepted
11       assist           some accepted wire of the segment was accepted through a dead channel
10:6     vote             the segment's vote after this hit's update
5        more             an accepted wire lies beyond first + 15
4:0      peak             peak time bits 7:3 of the hit
======== ================ ==================================================================

The partition reads no other peak time bit. On the partition's hit port, bit 12 is the join flag instead: the top sets it
on the first word that a stream passes after it joins, and clears it on every other word. Bits 14:13 are unread.

End-of-tick marker (64 bits), on the partition's candidate port after the last candidate of a tick:

======== ================ ==================================================================
bits     field            meaning
======== ================ ==================================================================
63       marker           1
62:47    tick             the tick that ended
46:39    candidates       candidates the partition emitted for the tick, saturating at 255
38:31    words            words the partition received for the tick, saturating at 255
30:0     zero             0
======== ================ ==================================================================

A record (64 bits) is a candidate with the module number in place of two fields: bit 63 holds module bit 1 and bit 5 holds
module bit 0. All other bits are the candidate's.

A trigger primitive (32 bits) holds the tick in bits 31:16, the window sum in bits 15:4 (saturating at 4095) and in bits
3:0 the modules that have a candidate in the window.

Partition
---------

Intake
~~~~~~

The hit port takes one word per cycle through a skid buffer. A word is a hit when ``empty`` is 0, its channel is below 640,
its channel is not dead and its charge is at least the threshold of its plane (three thresholds: collection, U and V). A
word on a dead channel is therefore never tested and sets no mask bit. The crossings it would have made are still accepted
through the dead channel, and a noisy channel in the dead mask cannot report a crossing twice. Words pass one ordering
point, the extract stage, in stream order. There each word, in this order:

#. Closes the previous tick. When the word's tick is later than the current tick *T* and tick *T* has not ended, the
   partition first emits the end-of-tick marker of *T* and counts an order error.
#. Rolls the window. *T* is the tick of the last word that passed. A word of a later tick *t* shifts the window by
   (t - T) mod 2^16 ticks, so masks older than *t* - 2 are cleared, and *T* becomes *t*. A word of an earlier tick or of
   tick *T* + 32,768 counts as an order error and is processed as if it were of tick *T*.
#. Is tested against the window as it stands, by the lanes if it is a U or V hit, or by the collection test if it is a
   collection hit.
#. Sets its own bit in the mask of tick *T*, if it is a hit. Other words change no mask.
#. Ends the tick, if ``last`` or ``empty`` is set, by emitting the end-of-tick marker of tick *T* after the word's
   candidates.

Within a tick, a word whose channel is not above the previous word's channel counts as an order error. So does a word with
a channel of 640 or more. Both are still processed by the rules above.

Once tick *T* has ended, a word that is not later than *T* belongs to no open tick. It counts one order error and is
discarded: it is not tested, sets no mask bit, gives no candidate and no marker, and is not counted in any marker's word
count. It is still counted in ``WORDS``. The next word of a later tick opens that tick as usual.

The first word after reset, and a word with the join flag, start the stream afresh. Such a word clears the window and the
vote scorer's half flags, so every vote reads as fully decayed, and sets *T* to its own tick without a roll. It skips
step 1 and the discard rule and is then processed by steps 3 to 5. It counts no order error for its tick or its channel
order, though a channel of 640 or more still counts one. A stream that was disabled for longer than half the tick period
therefore rejoins without reading its new ticks as earlier ones.

The intake keeps the hit masks of ticks *T*, *T* - 1 and *T* - 2 (three masks of 640 bits) and the dead-channel mask (640 bits,
set by configuration). A channel *fires in the window* when its bit is set in any of the three masks.

Segment expander
~~~~~~~~~~~~~~~~

Each induction plane has a segment table of 256 entries of 64 bits, one entry per in-plane channel (entries 200 to 255 are
unused by hits). An entry holds four slots of 16 bits, slot *s* in bits 16s + 15 to 16s.

==== ========= ===========================================
bits field     meaning
==== ========= ===========================================
15   valid     the slot holds a segment
14   face      face that the segment crosses
13:7 first     first collection wire of the segment
6:0  last      last collection wire of the segment
==== ========= ===========================================

A slot is active when ``valid`` is set, ``first`` is at most ``last`` and ``last`` is at most 119. A segment spans wires
``first`` to ``last`` of its face, up to the whole face of 120 wires. The tables are not cleared by reset, so they must be
written before any stream is enabled.

Matcher lanes
~~~~~~~~~~~~~

A lane tests one active segment over its whole span. For a hit of in-plane channel *n* and a segment on face *f*, wire *c* of
the span is accepted when, with the collection channel 120 f + c and the other-plane channel O(n, f, c):

* the collection channel and the other-plane channel both fire in the window, or
* the collection channel fires and the other-plane channel is dead, or
* the collection channel is dead and the other-plane channel fires.

The hit itself is the third plane. A wire accepted without both other planes firing is dead-assisted. A segment with at
least one accepted wire gives one candidate. Its ``first`` is the lowest accepted wire, its ``mask`` covers the 16 wires from
there (bits beyond ``last`` are 0), ``more`` is set when an accepted wire lies beyond ``first`` + 15, and ``assist`` is set
when any accepted wire of the segment is dead-assisted.

With ``LANES`` of 4 or more, all active segments of a hit are tested in one pass, and their candidates leave in ascending
slot order. With fewer lanes, a hit with more active segments than lanes takes one pass for each ``LANES`` segments, in rank
order. The rank orders the active segments by decayed vote, highest first, and the lower slot first among equal votes.
Candidates then leave in rank order. In that case, every hit waits before its table read until no older hit of the same
plane and channel is still in flight, so that the rank uses every earlier update.

Crossings completed by a collection hit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Drifting charge passes the induction planes before it reaches the collection plane, so a crossing often has its U and V
hits in tick *T* - 1 or *T* - 2 and its collection hit in tick *T*. A collection hit of wire *c* on face *f* therefore tests
every U and V pair that crosses that wire inside the frame. For U channel *n* the V partner is m = O(n, f, c), and the pair
is inside the frame when k(n, f, c) < *H*. The pairs inside the frame are numbered from the top of the frame down, pair *j*
having U channel (s + j) mod 200 with s = (floor(5c/6) - 50 f - *H* + 1) mod 200, so they are exactly the pairs with j < *H*.
The pair is accepted when, counting only the masks of ticks *T* - 1 and *T* - 2:

* the U channel and the V channel both fire, or
* one of them fires and the other is dead.

Induction hits of tick *T* come after the collection hits of their tick, so they are not yet in the window and find the
crossing themselves. A pair accepted with a dead channel is dead-assisted. A collection hit with at least one accepted
pair gives one candidate, with these fields:

========= ====================================================================
field     value
========= ====================================================================
plane     0
channel   U channel (s + j0) mod 200 of the accepted pair *j0* with the lowest number
slot      0
face      *f*
first     *c*
mask      bit *i* is set when pair j0 + *i* is accepted, that is U channel (s + j0 + i) mod 200
assist    some accepted pair is dead-assisted
vote      0
more      an accepted pair has a number above j0 + 15
peak      peak time bits 7:3 of the collection hit
========= ====================================================================

A candidate of an induction hit always has a vote of at least 4, so a vote of 0 marks a candidate of a collection hit. A
collection hit reads and writes no vote. Votes rank the segments of an induction channel, and a collection hit expands no
segment. With ``FRAME_HEIGHT`` at 0 no pair is inside the frame and collection hits give no candidate.

The hardware forms the pairs by number. Bit *j* of the turned U masks holds U channel (s + j) mod 200, and bit *j* of the
turned V masks holds V channel (P(c) + 100 f - s - j) mod 200, the partner O(s + j, f, c). The V masks take the face rotators,
which an induction hit uses and a collection hit leaves free. The U masks take a second pair of rotators. Bits *j* of *H* and
above are cleared.

Which hit reports a crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A crossing event is one hit on each of the three channels of a crossing within three consecutive ticks, or hits on two of
them with the third dead. It is reported by the last of its hits to pass the ordering point, so it gives one candidate.

* The later induction hit reports it when the collection hit came earlier in the stream, in the same tick or one or two
  ticks before.
* The collection hit reports it when both induction hits, or one of them with the other channel dead, came one or two
  ticks before.

An induction hit that comes before the collection hit of its own tick, which is an order error, is missed by both rules.
A hit that repeats on a channel in a later tick is a new event and reports again.

Vote scorer
~~~~~~~~~~~

Each induction plane has a vote table of 256 entries of 32 bits, one per in-plane channel.

======== ======== ==================================================
bits     field    meaning
======== ======== ==================================================
31:27    vote 3   vote of slot 3
26:22    vote 2   vote of slot 2
21:17    vote 1   vote of slot 1
16:12    vote 0   vote of slot 0
11:0     stamp    bits 11:0 of the tick of the last update
======== ======== ==================================================

Every U or V hit updates its channel's entry once, after all its passes. A vote halves each tick. The decayed vote of a
slot at tick *T* is vote >> min(age, 5), where age = (T - stamp) mod 4096. Each channel has two flags that mark an update
in the current half and the previous half of the stamp period (a half is 2048 ticks, numbered by tick bits 15:11). When
the tick *T* of a word at the ordering point falls in a later half than that of the previous word there, the flags shift
by one half, or are all cleared when two or more halves have passed. A discarded word leaves the flags as they are. An
entry with neither flag set reads as fully decayed, all votes 0. The update writes, for each slot, min(decayed + 4, 31) if
the slot's segment gave a candidate and the decayed vote otherwise, with the stamp of tick *T*, and sets the channel's
current-half flag. The candidate's ``vote`` field is the slot's new vote.

The update is a read-modify-write in one stage. Its base entry is the previous stage's result when the hit one ahead had the
same plane and channel, else the newest match among the last four write-backs, else the SRAM word. The SRAM returns a
written word only to reads issued after the write, and this covers hits one to five cycles behind. Decay is applied to the
base entry from its stamp, because a sweep of 400 entries does not fit in a 75-cycle tick.

After reset the scorer clears both vote tables, which takes 256 cycles, and the hit port stays not ready until it is done.

Candidate emitter
~~~~~~~~~~~~~~~~~

The emitter holds up to ``LANES`` candidates per cycle in a FIFO and drives the candidate port, one word per cycle, with the
FIFO's head as the output flop. It never drops a candidate. When ``cand_ready`` is low, the partition stops taking hits once
the FIFO could not hold the output of the words in flight.

Pipeline
~~~~~~~~

===== ====================================================================================
stage work
===== ====================================================================================
P0    hit port register and skid buffer
P1    address to the segment table and the vote table of the hit's plane
P2    SRAM access; read data goes straight into flops beside the SRAM pins
P3    lane assignment (by rank only when a hit has more segments than lanes)
P4    ordering point: window roll, mask windows extracted for each lane, own mask bit
P5    accept per wire, first wire and mask, vote read-modify-write
P6    vote write-back through port B, candidates into the emitter
===== ====================================================================================

The vote loop runs from the table read (P1) to the write-back (P6), inside the limit of 8 cycles. A back-to-back hit on the
same channel sees the update. A configuration write to a table freezes P0 and P1 for one cycle, so that a bubble reaches P1
and the write takes the SRAM port there.

For an induction hit of channel *n*, the other-plane masks are rotated once, so that bit *p* holds channel (p - n) mod 200,
and the lane for wire *c* of face *f* takes bit (P(c) + 100 f) mod 200, which holds O(n, f, c). For a
collection hit, P4 forms the 200 accepted pairs from the U masks, the reflected and rotated V masks and the frame
thermometer, and P5 finds the lowest accepted U channel and the mask beside it. The collection hit's candidate enters the
emitter in P6 as an induction hit's first candidate does, so a collection hit takes one cycle whatever the number of its
crossings, and gives at most one candidate.

Top
---

APB slave and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave runs on ``pclk``. An access holds its address, write data and direction in flops that ``presetn`` does not
clear, raises a request level, and waits for the acknowledge level from the core domain. Both cross through two-flop
synchronizers. The core performs the access on the configuration bus, which reaches the top's registers and, through a
request and acknowledge pulse pair, each partition. The APB side completes the access (``PREADY`` high for one cycle) two
cycles after the acknowledge arrives, and lowers the request. The next access waits until the acknowledge has fallen.

Aligner
~~~~~~~

Each stream has a flop FIFO of 8 words and a spill FIFO in one ``RM_IHPSG13_1P_256x48_c2_bm_bist``. A word of tick *t*
leaves for its partition when every stream that takes part in tick *t* has started it, that is, has received a word of a
tick that has reached *t*. Two kinds of word leave at once, because the partition may owe the merger a close that only
such a word makes. A word of a later tick than the partition's current tick, while that tick is open, leaves at once,
since the partition closes the open tick only at such a word (section Intake, step 1). So does an order error, a word
of an earlier tick than the partition's current tick or of that tick plus 32,768, which the partition takes as of its
current tick or discards (step 2 and the discard rule). A join word is never such a word. Each aligner follows the
partition's current tick, and whether it is open, by these rules as its words leave. A lead of up to 6 words over the
slowest stream passes at one word per cycle. A longer lead spills to the SRAM, which is written only while the stream's
output is blocked. Once the output may advance, the SRAM is read every cycle and the stream's ``hit_ready`` stays low
until the spill FIFO is empty. A long lead is thus pushed back
into the source and the stream realigns. When the output has been held with the flop FIFO full for 256 cycles, longer than
any lead that the queues hold takes to pass, the drain ends and the stream takes words into the SRAM again. A source that
finishes a tick on every stream before it starts the next, while another stream leaves that tick out, therefore still
finishes it, as long as the tick has no more than 264 words on one stream.

A stream's latest tick is the latest tick that it has started. It moves to the tick of the word that joins the stream,
and then to the tick of each later word. An order error leaves it where it is. Each stream has a floor. Until the
stream's bound has been valid for two cycles with a release tick known, the floor is the earlier of the release tick and
the stream's oldest queued word, and every queued word lies within it. From then on the floor moves only forward, by at
most 32,768 ticks. It moves to the oldest queued word when that is the earlier and lies that close past the floor, and
otherwise to the release tick when that lies that close. An order error behind the floor, and a word that started a
hold, are thus passed over, and a release tick further away, whose order the modular compare cannot tell, leaves the
floor where it is. A stream whose latest tick moves to 32,768 ticks or more past its floor is held. It counts as having
started the ticks up to 32,767 past the floor, it takes no word, and its bound moves on only once the floor has. A word
is released by the release tick only while it lies within 32,767 ticks past the floor, so a word taken in the cycle in
which the hold starts waits until the hold ends. Every compare of a released word with the release tick, and of two
streams' ticks, therefore lies within half the tick period, and words queued across more ticks than that still leave in
order. Of two bounds exactly 32,768 apart, which have not reached each other and release nothing, the lower-numbered
stream's is the release tick from which the floors start. The other stream is then held until the lower-numbered one
has moved on, so the aligner takes two such streams in the merger's order.

A word that does not move its stream's latest tick, a discarded word of a waiting stream or an order error of a joined
stream, holds no stream, although its tick may read as half a period or more past the floor. In its cycle at the port
it is an excursion: the release tick made in that cycle releases no word and moves no floor. A joined stream's bound
then returns to its latest tick until the stream takes its next word, so a stream that goes quiet after an order error
holds the others back for one cycle only. Each aligner lowers its ``hit_ready`` on its own compare of the port's word
with the cap, so such a word whose tick reads as past the cap costs its stream one cycle of ``hit_ready``.

A disabled stream's words are taken and discarded. A write of the control register gives the streams that it newly
enables one join tick *J*, one later than the latest tick received since reset. The latest tick is set by the first word
received on any stream and then moves only to a word of a later tick. Words of disabled and waiting streams count,
whether kept or discarded, so a word of a tick that is not later, such as one exactly 32,768 ticks away, leaves it where
it is. A write made while no word has been received since reset sets no *J*. The streams enabled by such writes share as
*J* the tick of the first word that one of them presents, also when a later write has meanwhile set a *J* for other
streams. When several of them present a first word in the same cycle, each joins at its own word, and *J* is the tick of
the lowest-numbered one. A stream keeps the *J* of the write that enabled it until it joins, so a later write that
enables other streams leaves it unchanged.

A waiting stream discards every word whose tick has not reached its *J*, and joins at its first word whose tick has. The
tick of that word, *J* or later, is then the stream's join tick, from which the merger and the window counter take the
module in. A discarded word starts no tick. A waiting stream takes part in every tick that has reached its *J* and has
started none of them, so no word of such a tick leaves on another stream until it joins, and a stream that is enabled
and never sends holds the others at its *J*. A joined stream takes part in every tick until it is disabled, and has
started every tick that its latest tick has reached. Disabling a stream discards its queued words at once. The
first word that a stream passes to its partition after joining carries the join flag in bit 12, in place of peak time
bit 0, which the partition does not read. Every other word passes with bit 12 cleared.

A stream counts as having started the tick of the word that joins it from the cycle in which that word is taken at the
port, as a joined stream does for every word. For a stream without a *J* that is its first word. A waiting stream's
bound takes the tick of each word as it is taken, without a compare with its *J* on the hit port's path. A word that
turns out not to join is an excursion for its one cycle at the port, and the bound returns to the tick before *J* as the
word is discarded. Between words a waiting stream's bound is the tick before its own *J*, whether a write or another
stream's first word gave it that *J*, and also when the stream took its first word in the cycle in which *J* was set.
No release is computed in the cycle in which a stream without a *J* takes its first word, nor in the cycle of a first
join that leaves a stream waiting, since those streams' bounds are valid only a cycle later (review rows RV32 and RV35).
The first tick after a join thus leaves for the partitions 3 cycles after its words arrive, as every other tick does.

Merger
~~~~~~

The merger takes the four candidate streams through skid buffers and emits one merged stream in tick order, up to two
candidates per cycle, with the module number added. A joined module takes part from the first merged tick that has
reached its join tick, and then in every tick until it is disabled, so its join tick is no longer compared once it takes
part. For tick *t* the merger takes candidates of that tick from every module that takes part. Within a tick, each
module's candidates keep their order, and the interleaving between modules is free. When every such module's next word
is its end-of-tick marker for *t* or a word of a tick that *t* has not reached, the merger takes those markers and
closes tick *t*. A module whose next word is of such a tick has skipped *t*, counts no candidate for it and keeps the
word. When every such module has skipped *t*, the merger passes *t* without a close. Once every enabled module has
joined and takes part, it passes at once every tick up to the nearest tick of the modules' next words, and takes that
tick's candidates in the same cycle. While a module waits or has not reached its join tick, it passes one tick a
cycle. A pass takes the candidates of the tick that it reaches, and closes that tick in a later cycle.

A module whose port and queue are empty has skipped *t* also when its stream's next word is known to be of a tick
that *t* has not reached. The aligner reports, each a cycle late, the partition's current tick and whether it is open
(section Aligner), the last tick that a word sent ended, by its ``last`` or ``empty`` flag or by closing an open tick,
and the tick of its queue's head unless that word is an order error. Once the partition's last marker has reached the tick of the last tick-ending word, the partition holds nothing
before the open tick, or before the queue's head when no tick is open, so that tick stands for the module's next word.
A stream that leaves out ticks while its next word waits in the aligner for the others therefore never holds the
merger. These reports follow the partition's rules for order errors, so they keep in step with its markers also for a
stream that breaks the word order.

A module's marker for *t* leaves its port head in the cycle in which it is seen, provided a word follows it in the
module's queue or at its port, and a flag holds the module's part in *t* until the close. The words of the next tick
then come forward while the other modules finish *t*. The cycle that closes *t* also takes the candidates of tick
*t* + 1 that stand at the heads, two at most and from the same rotating start, and those candidates count for *t* + 1.
No pass is made while a module's flag is set, so a tick that is closing is never passed over. A pass that reaches a
tick of markers alone takes those markers from the heads in the same cycle, so that tick closes in the next cycle,
together with the first candidates of the tick after it. Words of a tick that is earlier than *t* are discarded, and so
are the candidates and markers of a disabled module and, until a module takes part, those of ticks that have not reached
its join tick (its *J* while it waits). A waiting module takes part in no tick, and no tick that has reached its *J*
closes before it joins, since the merger waits for a waiting module at every such tick.

A module's words reach the merger in tick order, and every tick that its stream carries gives a marker, so each head lies
less than half the tick period past the merged tick, and the compares of heads with the merged tick and with each other
hold however far the streams run while the merger waits.

While no module takes part, the merger closes no tick. Once every waiting module has a *J*, it moves to the earliest of
the *J* of the waiting modules and the join ticks of the joined modules in one move, and waits there. A move of 1 to 15
ticks keeps the window counter's counts, shifted by the ticks moved, and a longer move clears them. With no module
waiting or joined it stays where it is. A move, like a passed tick, closes no tick, issues no trigger primitive and does
not wait for room in the output FIFO.

Window counter
~~~~~~~~~~~~~~

The window counter keeps the candidates of each module for each of the last 16 ticks (saturating at 255). Ticks with no
close count 0, so a pass of several ticks shifts the counts by as many ticks, and the candidates taken in the cycle of
the pass count for the tick passed to. When tick *t* closes, the window sum is the count over all modules of ticks *t* - W + 1 to *t*, with *W* from 1
to 16 set by register. When the sum is at least the threshold and above 0, one trigger primitive for tick *t* enters a
four-word output FIFO, whose head drives ``tp_*``. The primitive appears at the port exactly 2 cycles after the tick closes
when the FIFO is empty. When the FIFO is full, the merger waits before closing a tick. A move of the merger other than 1 to
15 ticks forward clears every count.

Ticks half the period apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two ticks exactly 32,768 apart have not reached each other. At the join, the aligner, the merger and the window this gives:

* A waiting stream discards a word of tick *J* + 32,768 and goes on waiting for its join.
* A stream that joins at tick *J* + 32,767 has that tick as its join tick, so the merger takes it in only there. Its
  words wait in the aligner until the others have started that tick.
* A stream whose latest tick moves to 32,768 or more past its floor is held and the word waits (section Aligner), so no
  two streams' ticks and no word released by the release tick and that tick lie half the period apart.
* A joined stream's word of its latest tick plus 32,768 is an order error. It holds no stream, leaves its aligner at once
  and is taken by the partition as of its current tick (section Intake, step 2).
* Of two streams' bounds exactly 32,768 apart, as at two join ticks 32,768 apart, the aligner takes the lower-numbered
  stream's as the earlier and holds the other stream until that one has moved on.
* The merger does not take a module in at tick *t* when its join tick is *t* + 32,768.
* Of two join ticks exactly 32,768 apart, the merger with no module taking part moves to the lower-numbered module's.
* A module that takes part and whose next word is of tick *t* + 32,768 skips tick *t* and keeps the word.
* The window never counts a tick 32,768 before the closed tick, and a move of the merger to a join tick 32,768 away clears
  every count.

Nothing else is discarded for such ticks, every stream keeps its order, and none of these cases stalls the top while the
streams go on to later ticks.

Record buffer
~~~~~~~~~~~~~

Merged candidates are stored as records, up to two per cycle, in 512 entries held in two
``RM_IHPSG13_1P_256x64_c2_bm_bist`` banks (even and odd records). The buffer keeps the last 512 records. A dump, started
by register, pauses recording and sends the stored records oldest first on the record port, one per cycle, at most 512 and
only those written since reset, with ``rec_last`` on the final one. A dump with no stored record sends nothing. A dump
leaves the records stored. Records merged during a dump are counted and not stored.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

========================================================================== =================
figure                                                                     limit
========================================================================== =================
partition: hit accepted at ``hit_*`` to its fourth candidate at ``cand_*``   at most 12 cycles
top: hit merged, counted from ``hitN_*``, first candidate                  at most 17 cycles
top: hit merged, counted from ``hitN_*``, fourth candidate                 at most 20 cycles
top: last hit of a tick at ``hitN_*`` to that tick's primitive at ``tp_*``   at most 23 cycles
sustained input per module, aligned streams, no stall                      75 hits per tick
sustained merged candidates, all modules                                   148 per tick
========================================================================== =================

The latency figures hold for every hit while, at the block's ports, every enabled stream carries the same ticks and
presents the first word of each tick in the same cycle, ``tp_ready`` is high and no dump runs. That includes the first
tick after reset and after a join, a tick reached by a pass, a tick of markers alone, and a crowded tick in the cycle
after a tick whose last word gives one candidate on each of at most two modules, unless the crowded tick is reached by a
pass (review row RV33). A crowded tick is one in which all four modules take a hit that gives four candidates, and the
merger then holds the partitions' candidate ports back for a few cycles. A partition emits one candidate a cycle, so a
hit's candidates wait behind those of earlier hits that its partition still holds, and more candidates from that last
word hold the crowded tick back. With hits in consecutive cycles that each give four candidates, that queue and the
latency grow by three cycles a hit, and only the throughput figures apply. While an enabled stream waits for its join,
the merger passes ticks one a cycle, and the statement does not hold (review row RV28). The merger takes two candidates
a cycle from a rotating start among the modules of the tick.

========================================================= ====== ====================================================
part of the path                                          cycles stages
========================================================= ====== ====================================================
top, ``hitN_*`` to the partition's ``hit_*``              3      hit port register, aligner, boundary flop
partition, ``hit_*`` to the first candidate at ``cand_*`` 8      P0 to P6, and the emitter FIFO's head as output flop
merger, ``cand_*`` to the merged stream                   2      port head, choice with the module number
first merged candidate                                    13
========================================================= ====== ====================================================

A partition gives the four candidates of a hit in four consecutive cycles. When all four modules take such a hit in the
same cycle, their 16 candidates meet the merger's two a cycle, so the first pair leaves at 13 cycles and the last at
13 + 7 = 20. That case meets the fourth-candidate limit with no cycle to spare, and any cycle added between a hit and
the merger would break it. The first budget of 5 cycles in the top, 9 in the partition and 3 in the merger gave 17 for
the first candidate but 24 for the fourth of a crowded hit, so the stage counts above replace it. The merger takes the
candidates of the next tick in the cycle that closes a tick, and the first tick after a join leaves for the partitions
3 cycles after its words arrive, so the crowded cases of review rows RV25 to RV27 and RV29 leave at 13 to 20 cycles
with the primitive at 23 (``make latency``).

The merger passes ticks that no stream carries without a cycle each, once every enabled module has joined (section
Merger). The top bench measures at the trigger primitive
port with a threshold of 1, where the primitive follows the close of the tick by 2 cycles. The merger takes two
candidates a cycle while at least two modules offer one, in a cycle that closes a tick too, where the candidates of the
next tick count. Saturated, four modules give 149.8 merged candidates a tick with even loads and 147.3 with independent
random loads (design review RV36). With random channels, the rate of 75 hits
per tick holds up to 0.35 candidates per hit on average. Above that, candidates come in bursts beyond the merger's two a
cycle, which lowers the rate. The top's throughput workload gives 0.23 candidates per hit.

A collection hit takes one cycle and gives at most one candidate, so collection hits leave the rate of 75 hits per tick as
it is, and add at most one candidate per hit to the emitter and the merger. Its candidate follows the same stages as the first
candidate of an induction hit, so the latency figures hold for it too.

Resets
------

A core reset (``rst_n``) alone clears the core domain of both levels: masks, votes (by the 256-cycle clear), queues,
aligner, merger, window, record count and the core registers. While the core is in reset, no ``hitN_ready``,
``tp_valid`` or ``rec_valid`` is high, and an APB access to any core register ends with ``PSLVERR``. An APB access in
flight when the core reset starts also ends with ``PSLVERR`` and read data 0, unless the reset starts too late for the
APB side to see it (*nemophila-trg interface*, section Requests that meet). The APB side answers two ``pclk`` cycles after
the acknowledge arrives, so that its synchronizers show a reset that cleared the acknowledge while it crossed. The core
reset does not clear the read data, which no access loads before the request falls.

An APB reset (``presetn``) alone clears the APB slave and changes no core register. An access that ``presetn`` interrupts
may take effect in the core, whole and with its own address and data, or not at all. After ``presetn``, ``PREADY`` stays
low and no request is sent until the core has finished the old access, so that a new access never takes the old one's
acknowledge or read data.

Floorplan
---------

The outline follows the cell area of the first synthesis at 62% utilization, and is near square.

=================================================== ============== ==============
figure                                              partition      top's logic
=================================================== ============== ==============
cells after synthesis                               35,959         17,103
registers                                           7,277          5,439
cell area after synthesis                           614,900 um2    374,900 um2
cell area with scan flops (about 10.5 um2 a flop)   691,000 um2    432,000 um2
row area needed at 62%                              1.11 mm2       0.70 mm2
=================================================== ============== ==============

The synthesis figures come from runs trg_matcher/006 and trg_top/004.

A partition holds its SRAM stack (805 x 632 um with its margin and channels) and 1.11 mm2 of rows, so it is 1420 x 1190 um
(1.69 mm2). Two partitions side by side with a 40 um channel make the die 2880 um wide. The spine then needs two logic
bands of 131 um beside its SRAM band of 238 um, together with the passage beside the keep-out, so it is 500 um tall and the
die is 2880 x 2880 um (8.29 mm2). The outline is larger than the first estimate of 6.2 mm2 because flops, which scan makes
larger still, are two thirds of the cell area at both levels.

================== ============================================= ===========
region             place (um, lower left to upper right)          orientation
================== ============================================= ===========
``u_matcher2`` SW  (0, 0) to (1420, 1190)                         MX
``u_matcher3`` SE  (1460, 0) to (2880, 1190)                      MX
spine              (0, 1190) to (2880, 1690)
``u_matcher0`` NW  (0, 1690) to (1420, 2880)                      R0
``u_matcher1`` NE  (1460, 1690) to (2880, 2880)                   R0
monitor keep-out   (1740, 1340) to (1940, 1540)
================== ============================================= ===========

The keep-out sits 400 um east of the die centre (1440, 1440). It gets a hard placement blockage and routing blockages from
Metal1 to TopMetal1, so that only TopMetal2 power crosses it. The channels between the west and east partitions are 40 um
wide and hold no cells: hard placement blockages cover both from the floorplan on, and the floorplan check fails on a
cell in a channel. Release 1.1 put four short rows in each for the reset ports' repeaters, and release 2.0 has none. The spine has an SRAM band from y 1319 to 1559 and logic bands of 129 and 131 um along the south and north partition edges. Each SRAM row
holds, from the west, an aligner SRAM at x 20, a record SRAM at x 656 and an aligner SRAM at x 2263.5, which ends 20 um
short of the east edge. The north row is mirrored so that its pins face the north band, and the south row is R0 with its
pins facing the south band. Each aligner SRAM faces the partition its stream feeds. The two rows stand 2.4 um apart, because the
SRAMs' wells reach their edges and the kit asks 1.8 um of p-well between wells of different nets. No SRAM stands
within 40 um of the keep-out. The passage from x 1441 to 1740 joins the two bands for the merger.

Inside a partition (R0, spine edge at the bottom) the four SRAMs form a stack at the far edge from local x 20:
``u_utable`` with pins down, a 60 um channel, ``u_vtable`` mirrored with pins up, ``u_uvote`` with pins down, a 60 um
channel, ``u_vvote`` mirrored with pins up. The read capture flops sit in the two channels. Intake masks, lanes, scorer
logic and emitter fill the 558 um band along the spine edge and the 615 um column beside the stack. All partition pins sit
on the spine edge around its middle, with ``clk`` at its middle (local x 710).

Partitions route on Metal1 to Metal5 and use TopMetal1 for their grid. The top routes up to TopMetal1 and owns TopMetal2.

Clocking
--------

The H-tree is a script of the top. The trunk runs on TopMetal1 from the ``clk`` pin up the south channel to the die centre.
The bar on TopMetal2 reaches x 710 and 2170, the middle of each partition column, and vertical TopMetal1 segments drop
to the four partition ``clk`` pins on the spine edges. The east half detours north around the keep-out, and the west half
carries the mirrored detour, so both halves have the same length, layers and buffers. Tap buffers sit in the logic bands.
The top's own flops hang from a branch at the centre, balanced to the partitions' leaf latency.

================================================== ============
figure                                             target
================================================== ============
insertion, block pin to any flop or SRAM           at most 5.1 ns
skew across the block                              at most 0.7 ns
four tap arrivals                                  within 150 ps
planned split                                      1.5 ns to the taps, 2 ns inside a partition
================================================== ============

Port budgets count from the mean clock arrival at the registers. Paths across a partition boundary leave the trunk early on
one side and arrive deep on the other, so hold across every boundary is met at both corners with 5% OCV, and hold buffers
stay under 2% of cell area at each level. SRAM input hold is up to 0.85 ns on address and 1.05 ns on data at the slow
corner, so hold is fixed at the slow corner too. Late-clocked driving flops are the first remedy.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition data port has a flop beside its pin on both sides of the boundary. ``clk``, ``rst_n``, ``test_mode`` and
``scan_en`` have none. ``rst_n`` goes straight to the partition's synchronizer, and ``scan_en`` and ``test_mode`` are
buffered nets timed in ``shift`` mode. A path across the boundary is therefore one flop to one flop through the top's
wiring. The partition's constraints give that wiring and the far flop's clock-to-output and setup their share of the period,
and the rest belongs inside the partition.

Power
-----

Partitions use Metal1 rails joined by via stacks to TopMetal1 straps, which are their supply pins, and Metal5 straps over their SRAMs, which cross the SRAMs' Metal4 supply pins. Metal5 straps over the logic would block the signal layers that the logic needs, and the grid generator rejected them. The
top uses the same in the spine and TopMetal2 straps over the whole die, joined to the partitions' TopMetal1 pins. The block
is fed at the TopMetal2 strap ends on its west and east edges. The static drop limit of 3% is shared, 1.5% at each level.

Coupled glitches on resets and clocks
-------------------------------------

A wire that runs beside switching neighbours takes a glitch from them. On a net that ends on an asynchronous clear or
preset pin, a glitch that crosses the receiving input's threshold clears or sets the register, and on a clock net it
clocks the register. Each level's routed layout is checked for both by ``make coupling-check``, which bounds the
glitch on each reset net from the layout's extracted coupling and fails on any net over the bar below.

The kit's Liberty gives no noise immunity or noise margin data for its cells. It places every input's threshold at
50% of the supply (``input_threshold_pct_rise`` and ``_fall``), so the bar starts there and takes off the other
things that move a receiver towards switching.

=========================================================== ================
term                                                        share of supply
=========================================================== ================
threshold of the receiving input                            0.50
static drop on both rails at the receiver, 3% each          -0.06
spread of the threshold over cells and corners              -0.04
bar                                                         0.40
=========================================================== ================

A reset net is every net that reaches a clear or preset pin of the Liberty through buffers, inverters and the data
inputs of the test muxes, at the top also the partitions' ``rst_n`` pins. This includes the trees that hold the clear
pins of registers without reset high from a tie cell.

The bound reads each corner's SPEF of the routed layout and keeps the highest figure. A coupling capacitor is a
``*CAP`` entry with two nodes. The supply nets are not extracted, so a shield or strap beside a wire appears as
grounded capacitance of that wire. Every net coupled to the victim is an aggressor, except nets driven by tie cells.
A victim held at its rail takes the lower of two bounds, both as a share of the supply:

* Charge sharing, ``sum(Cc) / C``. The driver can only draw charge back towards its rail, so with every aggressor
  swinging the whole supply the victim's charge stays within ``Vdd * sum(Cc)``. ``C`` is the victim's whole
  capacitance, grounded and coupled, with the receiving pins' least Liberty capacitance. The term needs no driver,
  and it is the only one for tie nets, whose Liberty gives no drive.
* Held term, ``(R_hold + R_wire) * sum(Cc_a / t_a)``. The response of an RC tree to an aggressor edge is never
  negative, so its peak is at most the edge's steepest slope times the step response's integral, which is the
  resistance to the rail times ``Cc``. ``R_hold`` is the steepest rise of the driving cell's delay over ln 2, or
  transition over ln 4, against load in the fast corner's tables at the fastest input edge. A held output is in its
  linear region and below that switching mean. ``R_wire`` is the sum of the net's resistors. ``t_a`` is the timer's
  fastest 20-80% transition at the aggressor's driver, over ln 4, the ramp as steep as the start of an RC edge. An
  aggressor that the timer gives no edge takes the fastest transition in its cell's tables. Input ports are held by
  the constraints' driving cell ``sg13g2_buf_4``.

The charge-sharing term takes the net as one node, so a far segment of a resistive wire can lead it for the length
of an edge. The corners' SPEFs differ only by a capacitance scale, so the term reads the same in all of them, and the
held term is highest with the slow corner's capacitance. A reset net without parasitics fails the check.

The router's estimate is printed beside each net as the drive estimate and decides nothing. The router takes the
trees behind tie cells for constants and gives them no estimate, so the check reads them in a trial that is undone,
with the tie cell driven from ``rst_n``. The partitions' views give their ``rst_n`` pins no timing check, so the router
leaves the top's nets into them out as well, and the check reads these in the same kind of trial, with a register
beside each pin whose clear pin joins the net. The estimate gives propagated clock nets no figure. For them the check
takes the clock tree's own reading, which lists the clock nets that neighbours could throw too far, and fails on any
listed. No share per clock net is compared with the bar, and sign-off has no noise check of its own.

The estimate follows a net's own capacitance against the strength of its driver, and hardly the coupling capacitance
of its wires, which is why the check no longer judges by it. The flow's coupling pass still designs the nets against it. On release 1.0's ``rst_n`` (1,211 um, 136 fF, driving cell ``sg13g2_buf_4``) it read 0.734 as routed,
0.722 with the coupling capacitance taken out, 0.729 with a hundredth of the resistance, 0.659 with half the
capacitance and 0.613 behind a ``sg13g2_buf_16``. A net into several pins reads about a third lower than a net of the
same length into one pin. The estimate carries about 0.7 of a glitch through an inverter and none through a buffer,
so trees are built of buffers. With an aim of 0.35 under the bar, this gives the rules below (run trg_top/039).

====================================================== ==================================================
driver and net                                          longest net under the aim
====================================================== ==================================================
input port (the limits' ``sg13g2_buf_4``)               about 9 fF, 60 to 80 um of wire
tie cell (priced as ``sg13g2_buf_1``), 2 to 8 pins      about 40 um
``sg13g2_buf_2`` into up to 8 clear pins                about 60 um
``sg13g2_buf_8`` into several pins                      about 150 um
``sg13g2_buf_16``, point to point                       about 30 fF: 200 um on Metal2 to Metal4, 350 um above
====================================================== ==================================================

Reset distribution
~~~~~~~~~~~~~~~~~~

Registers without reset hold their clear pin high from tie cells near them, at both levels, and no buffer tree carries
the constant. At the partition a tie serves at most 4 clear pins within 20 um, never across an SRAM channel's edge,
which gives about 1,200 ties for 3,777 pins (8,700 um2). The nets into these pins are held by dont_touch through the
timing-driven placement, whose repair had built release 1.0's tree of 700 cells behind one tie. At the top a tie serves
at most 8 pins within 40 um.

The partition's ``rst_n`` tree is the buffer tree that repair builds from the synchronizer's test multiplexer, as in
release 1.0, since it meets the shift mode's bound of 5.0 ns from the pin, which leaves about 3 ns for up to 1.9 mm.
A deeper tree of its own, with every net planned short, was built first and dropped: the last placement pass stretched
its nets to 300 to 1,800 um, and its stages missed the bound by 0.49 ns. After global routing, ahead of antenna repair
and detailed routing, ``flow/trg_matcher/reset_coupling.tcl`` reads the estimate on every net ahead of a clear pin at
the global route's parasitics and designs the nets against the bar. A pass by rule splits tie nets that span more than
40 um and raises weak drivers (``sg13g2_buf_1``, ``buf_2``, ``inv_1``, ``inv_2``) on nets over 60 um. Up to three
rounds then take every net over 0.34: its driver is raised to ``sg13g2_buf_8`` or ``buf_16``, and a net that spans
more than 250 um, or is already behind a ``sg13g2_buf_16``, is split by a chain of ``sg13g2_buf_16`` every 250 um. Only
the new and resized cells are legalized, and global routing runs again for the changed nets. The reset nets are then
held by dont_touch, so that the repair on extracted wires neither puts weak buffers into them nor makes their drivers
smaller. On the nets of one layout the routed reading differed from the global route's by 0.000 on average, and by at
most +0.093 for nets read at 0.30 or more, except nets that the routed repair changed and wires that went round an SRAM
(run trg_matcher/033).

At the top, ``flow/trg_top/resets.tcl`` builds both trees after global placement and scan stitching, before port
buffering and repair, and stops if a tree leaves out a pin that it took.

================== ====================== ================================================================
part               cell                   rule
================== ====================== ================================================================
port buffer        ``sg13g2_buf_16``      at the spine end of the port's channel wire
synchronizer       two scan flops, mux    together, with a ``sg13g2_buf_16`` between the second flop and the bypass multiplexer
root               ``sg13g2_buf_16``      beside the bypass multiplexer
trunk              ``sg13g2_buf_16``      a repeater every 160 um along the middle of each logic band, the other band reached through the rows across the SRAM band
rib                ``sg13g2_buf_16``      one for each 160 um tile of a band
middle             ``sg13g2_buf_16``      at most 8 leaves within 160 um
leaf               ``sg13g2_buf_2``       at most 8 clear pins within 60 um
partition feed     leaf buffer            one at each partition's ``rst_n`` pin, fed from the raw ``rst_n`` tree
================== ====================== ================================================================

The raw ``rst_n`` reaches the core synchronizer and the four partitions' ``rst_n`` pins, and the raw ``presetn`` the
APB synchronizer, in the same form. Nets of ``sg13g2_buf_16`` that span more than 50 um keep to Metal5 and TopMetal1
with the non-default rule RESET_TRUNK (double spacing), which lowers the real coupling that the estimate hardly
counts. The trees are held by dont_touch. The core tree has about 900 leaves, 145 middle buffers, 36 ribs and 34 trunk
repeaters, 21,900 um2 with the ports' buffers, synchronizers, feeds and ties.

The reset ports stand where the specification puts them, ``rst_n`` on the south edge and ``presetn`` on the north edge
with the APB, each at the mouth of a channel. The 1,190 um from the mouth to the spine hold no cell, so each port
drives about 1.2 mm of wire from the limits' driving cell. The router's estimate reads them at 0.68 of the supply
whatever their layer or spacing. Their wires run alone in the channels, so the bound reads 0.005 and 0.019 (run
trg_top/043). The bound rests on the neighbours that the layout gives them, so a wire that later runs beside these
nets in a channel must be judged again.

Clock nets and the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The H-tree's drawn nets and the nets that the tree script builds up to the tree builder's roots take the non-default
rule CLOCK_TRUNK, double spacing, from the clock tree step on. The router keeps only the default spacing from drawn
wires, so a 0.1 um TopMetal1 obstruction runs beside each drawn TopMetal1 segment at the default spacing from its edge,
except where that would come within spacing of a power strap. TopMetal2 carries no other signal. The tree builder's own
upper levels keep its rule, 2.1 to 2.9 times the spacing on Metal1 to Metal5. Double width on the drawn wires was
tried and dropped, because the wide tap feet overlapped themselves. The router's estimate gives propagated clock nets no
figure, so for them the coupling check reads only the clock tree's list of nets that neighbours could throw, which is
empty at both levels. That list is a yes or no per net and no share of the supply.

Release 1.0 failed the router's estimate at both levels (run trg_matcher/027). Release 1.1 mended both by ECOs after
routing and passed it (worst 0.392 and 0.364, run trg_top/034). Release 2.0 designs the nets before detailed routing.
Its routed layouts pass the bound at both levels, worst 0.365 in the partition and 0.356 at the top, both on spare tie
nets read by charge sharing alone (run trg_top/043).

Spare cells
-----------

Both levels carry spare cells for metal-only changes. A group is a ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_inv_1``, a buffer (``sg13g2_buf_2`` at the top, ``sg13g2_buf_1`` in the partition), ``sg13g2_mux2_1`` and
``sg13g2_dfrbp_1``, with tie cells: inputs are tied low, and the NAND2's inputs and the flop's clear pin high. A script
places the groups after the first legalization of placement, at lattice points over the logic rows, each cell on the
nearest free sites found by query, and skips points over macros, SRAM channels, channels and the keep-out. The cells are
fixed and held by dont_touch. The flops hang on the clock tree and are held once the tree is built, since the tree
builder refuses a dont_touch sink. They have no scan input, so no chain takes them, and they count in the utilization.
Cells are named ``spare_<group>_<cell>``.

The largest late fix so far was release 1.1's join fix, in four modules of the top. Each synthesized alone before and
after the fix, they grew by 777 gates. At five logic gates a group that is about 160 groups, one every 75 um in x and
70 um in y over the spine's rows, which gives 161 groups (1,449 cells, 19,600 um2). The partition's RTL took no late
fix, and its rows are the tightest, so it gets a group every 200 um, 30 groups (240 cells, 3,375 um2), which puts a
group within about 100 um of any logic row.

Margins
-------

The flow aims at release 1.0's sign-off figures at each level: setup at least +0.17 ns at the slow corner, hold at
least +0.02 ns in both modes at both corners, and hold cells under 1.61% of the cell area, against the limit of 2%.
Release 1.1 had +0.083 ns, +0.013 ns and 1.68% at the top. Hold on extracted wires is repaired to 0.02 ns, in both
modes at the top, and ends that meet it are not padded further.

Test
----

Full scan with muxed scan flops is inserted after the floorplan and stitched by placement after global placement. A
partition has 4 chains and the block 8, each block chain taking a top segment and two partition chains. No chain crosses a
clock domain without a lockup latch, and none ends on a synchronizer's first stage. Clock gates take ``scan_en`` as test
enable. Every SRAM wrapper closes the memory enables while ``scan_en`` is high, so shifting never writes an SRAM.
