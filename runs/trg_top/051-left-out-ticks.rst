Run trg_top/051: streams that leave out ticks, queues across half the tick period, and reads cut by a core reset
==============================================================================================================

Three faults of release 2.1's top RTL stopped the block or broke the APB rule on input that the documents allow.

* A stream that leaves out ticks: the merger learned that a module had skipped tick *t* only from the module's next
  word at its candidate port. The aligner held that word until every other stream had started its tick, and a stream
  whose partition the waiting merger held back could never start it. With sources that finish a tick on every stream
  before they start the next, the spill rule refused a stream once its output had moved, with 13 words queued, while
  its words could not leave.
* A queue across more than half the tick period: the aligner compared its head with the release tick, the slowest
  stream's latest tick. Once a stream had taken a word more than 32,767 ticks after a word still queued, the modular
  compare read the queued word as ahead of every release tick, and it never left.
* A core reset that cut an APB read: the bridge cleared its read word and acknowledge with the core reset, and the APB
  side, whose acknowledge synchronizer already held 1, ended the access with OKAY and the cleared word.

Fixes
-----

* The merger counts, per module, the tick-ending words sent to the partition and the markers back. When it waits on a
  module with an empty port, no tick left in the partition and none begun, the aligner sends its next word at once if
  its tick is later than the merged tick (commits 04e743e, 3efb86d).
* A drain whose output has been held with the flop FIFO full for 256 cycles ends, and the stream takes words into the
  spill FIFO again (commit 04e743e).
* A stream whose latest tick lies 32,768 or more past the earlier of the release tick and its oldest queued word is
  held: its bound stays, it counts as started up to 32,767 past that floor, and ``hitN_ready`` stays low until the floor
  moves (commit 04e743e). A first form capped the bound without the hold, and failed the bench's RV32 case: a waiting
  stream's bound, behind a release tick computed before the bound was valid, read as 32,769 ahead.
* The read word has no reset, and the APB side answers two ``pclk`` cycles after its synchronized acknowledge, only
  while the synchronized running status is high (commit a2a0eac). An access now takes 8 ``pclk`` cycles.
* The merger's heads cannot lie half the period past the merged tick, since every tick that a stream carries gives a
  marker, and the window keeps its history by the number of ticks passed, so neither needed a change.

Tests
-----

The top bench's ``rejoin`` run gained five parts and ``core_reset`` one (commit 8626d16, written from the cases and the
plan apart from the RTL change). Each part run alone on the RTL of commit 050d0af, in Verilator:

==================  ===============================================================================================
part                result at 050d0af
==================  ===============================================================================================
free_sources        streams stop after 8 primitives, hit0_ready low with 37 of stream 0's words to send
aligned_sources     hit1_ready low for 10,189 cycles with 10 words of tick 0x1328 to send, 4 primitives
restart_far         0 of 20 primitives, every word taken
stalled_far         16 of 48 primitives, every word taken
random_far          streams 0, 2 and 3 refused with 51, 59 and 50 words to send, 3 of 47 primitives
cut_reads           80 of 200 cut reads end with PSLVERR 0 and read data 0, from 80 ns after the setup edge
==================  ===============================================================================================

On the fixed RTL (commit 8626d16) ``signoff run signoff/trg_top.toml --only lock,design,bench`` passes all twelve runs
(bench 16 of 16), in 40 s of simulation in all. A cut read now ends with PSLVERR and read data 0 unless the reset
starts within two ``pclk`` cycles of PREADY, where it ends with OKAY and the read's own word, as the interface states.

``make latency`` on the RTL and on the synthesized netlist of commit 3efb86d gives the figures of run trg_top/045:
crowded, RV25, RV26, RV27, RV29 and RV34 at 13 to 14, 19 to 20 and 23 cycles, RV33 at 21 and 24 (listed), RV28 outside
the statement. The bench's workload run reads 75 hits per tick.
