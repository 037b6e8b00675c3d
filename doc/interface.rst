nemophila-trg interface
=======================

This document gives what is seen at the ports and registers of both levels, ``trg_top`` and ``trg_matcher``. The function
behind them is in *nemophila-trg implementation plan*.

Transfers
---------

A valid/ready port moves a word on each rising edge of ``clk`` at which both ``valid`` and ``ready`` are high. An output
holds its ``valid`` and data until the word is taken. An input port takes a word only when its ``ready`` is high, and the
source may change or withdraw a word that was not taken. No port is ready, and no output is valid, while the logic behind it
is in reset.

Block ports (``trg_top``)
-------------------------

=================== ===== ===== ============ ========================================================
port                dir   bits  clock        use
=================== ===== ===== ============ ========================================================
``clk``             in    1                  core clock, 150 MHz
``rst_n``           in    1     async        core reset, active low
``hitN_data``       in    48    ``clk``      hit word of stream N (N = 0 to 3)
``hitN_valid``      in    1     ``clk``      stream N word valid
``hitN_ready``      out   1     ``clk``      stream N takes a word
``tp_data``         out   32    ``clk``      trigger primitive
``tp_valid``        out   1     ``clk``      trigger primitive valid
``tp_ready``        in    1     ``clk``      trigger primitive taken
``rec_data``        out   64    ``clk``      record during a dump
``rec_valid``       out   1     ``clk``      record valid
``rec_last``        out   1     ``clk``      final record of the dump, with ``rec_valid``
``rec_ready``       in    1     ``clk``      record taken
``pclk``            in    1                  APB clock, 50 MHz, asynchronous to ``clk``
``presetn``         in    1     async        APB reset, active low
``apb_psel``        in    1     ``pclk``     APB select
``apb_penable``     in    1     ``pclk``     APB access phase
``apb_pwrite``      in    1     ``pclk``     APB write
``apb_paddr``       in    16    ``pclk``     APB byte address, bits 1:0 ignored
``apb_pwdata``      in    32    ``pclk``     APB write data
``apb_prdata``      out   32    ``pclk``     APB read data, valid with ``apb_pready``
``apb_pready``      out   1     ``pclk``     access complete
``apb_pslverr``     out   1     ``pclk``     access failed, valid with ``apb_pready``
``test_mode``       in    1     static       1 in scan test, 0 in function
``scan_en``         in    1     ``clk``      scan shift enable, 0 in function
``scan_in``         in    8     ``clk``      scan chain inputs
``scan_out``        out   8     ``clk``      scan chain outputs
=================== ===== ===== ============ ========================================================

The APB slave follows the AMBA APB protocol with wait states. ``apb_pready`` is low in the access phase until the core has
performed the access, and high for one ``pclk`` cycle to end it. An access takes about 10 ``pclk`` cycles, or longer when it
reaches a partition or waits for an earlier access to finish.

A hit's candidates are counted in the window within fixed latencies while the four streams are aligned, no port holds a
transfer back and no candidate of an earlier hit still waits in its partition or the merger, other than one candidate on
each of at most two modules from the last word of the tick before, with no tick passed between that tick and the hit's.
Each hit's first candidate is merged at most 17 cycles after the hit is taken at ``hitN_*``, and its fourth at most 20,
also when all four modules take a hit with four candidates in the same cycle. A tick's trigger primitive is valid at
``tp_*`` at most 23 cycles after its last hit is taken (*nemophila-trg implementation plan*, section Latency and
throughput).

Partition ports (``trg_matcher``)
---------------------------------

=================== ===== ===== ========================================================
port                dir   bits  use
=================== ===== ===== ========================================================
``clk``             in    1     core clock
``rst_n``           in    1     core reset, active low, to the partition's synchronizer
``hit_data``        in    48    hit word, with bit 12 the join flag in place of peak bit 0
``hit_valid``       in    1     hit word valid
``hit_ready``       out   1     the partition takes a word
``cand_data``       out   64    candidate or end-of-tick marker
``cand_valid``      out   1     candidate valid
``cand_ready``      in    1     candidate taken
``cfg_req``         in    1     one-cycle request pulse, with the three fields below
``cfg_write``       in    1     1 for a write
``cfg_addr``        in    11    word address
``cfg_wdata``       in    32    write data
``cfg_ack``         out   1     one-cycle acknowledge pulse
``cfg_rdata``       out   32    read data with ``cfg_ack``, 0 for a write
``test_mode``       in    1     1 in scan test
``scan_en``         in    1     scan shift enable
``scan_in``         in    4     scan chain inputs
``scan_out``        out   4     scan chain outputs
=================== ===== ===== ========================================================

At most one configuration request is outstanding. The acknowledge follows the request by at least 2 cycles. Every hit
taken at ``hit_*`` after the cycle of ``cfg_req`` sees the written value. The partition leaves reset at the second rising
edge of ``clk`` after ``rst_n`` rises. A ``cfg_req`` sampled at that edge or an earlier one is ignored, with no
``cfg_ack``.

Block registers
---------------

Addresses are byte addresses on ``apb_paddr``. An address with bit 15 set reaches partition *m* = ``apb_paddr[14:13]`` at
configuration address ``apb_paddr[12:2]``. Every other address not listed ends with ``PSLVERR``. A write to a read-only
register is ignored without error. Unused bits read 0.

======== ================= ====== ======== ======================================================================
address  name              access reset    fields
======== ================= ====== ======== ======================================================================
0x0000   CTRL              RW     0        bits 3:0 stream enable, bit N for stream N
0x0004   WINDOW            RW     0        bits 3:0 window length minus 1 (1 to 16 ticks)
0x0008   THRESHOLD         RW     1        bits 11:0 window sum that issues a trigger primitive
0x000C   DUMP              RW     0        write bit 0 as 1 to start a dump; reads bit 0 as 1 while a dump runs
0x0010   RECORDS           RO     0        bits 9:0 records stored, 0 to 512
0x0014   RECORDS_MISSED    RO     0        bits 15:0 records merged during dumps and not stored, saturating
0x0018   TRIGGERS          RO     0        bits 31:0 trigger primitives issued, wrapping
0x001C   DISCARDED         RO     0        bits 15:0 hit words discarded by the aligner, saturating
0x0020   JOIN              RO     0        bits 15:0 the join tick *J* set last, by a write or a first word, bit 16
                                           set once one is set
======== ================= ====== ======== ======================================================================

Partition registers
-------------------

Addresses are word addresses on ``cfg_addr``. Addresses not listed read 0 and ignore writes.

============== ============== ====== ======== ===================================================================
address        name           access reset    fields
============== ============== ====== ======== ===================================================================
0x000 to 0x1FF UTABLE         RW     none     U segment table; entry ``addr[8:1]``, half ``addr[0]``
0x200 to 0x3FF VTABLE         RW     none     V segment table; entry ``addr[8:1]``, half ``addr[0]``
0x400 to 0x413 DEAD0 to 19    RW     0        dead-channel mask; bit *i* of word *w* is channel 32 w + i
0x420          THRESHOLD_C    RW     0        bits 11:0 collection charge threshold
0x421          THRESHOLD_U    RW     0        bits 11:0 U charge threshold
0x422          THRESHOLD_V    RW     0        bits 11:0 V charge threshold
0x423          FRAME_HEIGHT   RW     0        bits 7:0 frame height *H* in induction pitches; above 200 acts as 200
0x430          ORDER_ERRORS   RO     0        bits 15:0 words out of order, saturating
0x431          WORDS          RO     0        bits 31:0 words taken at ``hit_*``, wrapping
0x432          CANDIDATES     RO     0        bits 31:0 candidates emitted, wrapping
0x433          STATUS         RO     0        bit 0 set once the vote tables are cleared after reset
============== ============== ====== ======== ===================================================================

A table entry is 64 bits. Half 0 holds bits 31:0 and half 1 bits 63:32. A write of half 0 is held in a register, and a
write of half 1 writes the whole entry with the held half. Software therefore writes half 0, then half 1. A read of either
half reads the entry from the table. The slot format is in *nemophila-trg implementation plan*, section Segment expander.

Requests that meet
------------------

================================================= ==========================================================================
case                                              outcome
================================================= ==========================================================================
table, dead mask, threshold or frame height       A hit taken after the cycle of ``cfg_req`` sees the new value. An earlier
write against hits                                hit still in flight may see the old or the new value, and the order is
                                                  free for those hits only. A dead-mask write may reach such a hit between
                                                  the test of its own channel and the test of its crossings, or between two
                                                  of its passes (``LANES`` below 4), so that the hit sees it in part.
two hits on one channel, any spacing              The later hit sees every update of the earlier one, as if hits were
                                                  processed one at a time.
dump against recording                            Records merged from the cycle in which the core performs the DUMP write
                                                  until the last record is taken are counted in RECORDS_MISSED and not
                                                  stored. Which records of that cycle are stored is free only in the cycle
                                                  the dump starts.
DUMP write while a dump runs                      ignored
WINDOW or THRESHOLD write during traffic          takes effect at the next tick close after the write
CTRL write enabling streams                       One join tick *J* for the streams that the write newly enables, one later
                                                  than the latest tick received. Streams enabled before any word was
                                                  received share the tick of the first word that one of them presents, and
                                                  JOIN shows it. A stream that still waits keeps its own *J*. A stream joins
                                                  at its first word that has reached its *J*, and its candidates count from
                                                  that word's tick.
stream ticks exactly 32,768 apart                 Neither has reached the other. A waiting stream discards a word of its *J*
                                                  plus 32,768, counts it in DISCARDED and keeps waiting. A module whose next
                                                  candidate is of tick *t* + 32,768 counts none in tick *t*. A move of the
                                                  merger to a tick 32,768 away clears the window counts. Of two join ticks
                                                  32,768 apart, the lower-numbered stream's ticks leave first, and the
                                                  other stream's words wait until it has moved on. None of these stops the
                                                  block while the streams go on to later ticks.
stream 32,768 ticks or more past a queued word    ``hitN_ready`` of that stream stays low until the queued word, or the
                                                  slowest stream, has moved to within 32,767 ticks of the stream's latest
                                                  tick, the latest tick of its words in their order. Every word still
                                                  leaves in order. A discarded word or an order error lowers
                                                  ``hitN_ready`` for one cycle at most.
word of a later tick before the open tick's last  The word leaves for its partition without waiting for the other streams,
word                                              and closes the open tick there with an order error. The block goes on.
word of an earlier tick, or of the current tick   The word leaves for its partition without waiting for the other streams
plus 32,768                                       and counts an order error there. The partition takes it as of its
                                                  current tick, or discards it once that tick has ended. The block goes
                                                  on, and the other streams are held back for that word's one cycle at
                                                  the port.
stream that leaves out ticks                      The ticks are passed once the stream's next word is taken, whatever the
                                                  other streams send. A stream whose output waits 256 cycles with its FIFO
                                                  full takes words again while its spill FIFO has room. With sources that
                                                  start a tick only once every stream has finished the one before, a tick
                                                  of more than 264 words on a stream that another stream leaves out stops
                                                  the block, as that stream's queues fill before the tick can leave.
CTRL write leaving no stream taking part          No tick closes and no trigger primitive is issued until a stream takes
                                                  part again. The window counts stay, unless the merger then moves to a join
                                                  tick other than 1 to 15 ticks ahead. A join tick equal to the merger's
                                                  tick is no move and keeps the counts.
CTRL write disabling a stream                     its queued words are discarded at once, and its candidates from then on
APB access during a core reset                    ends with ``PSLVERR`` and read data 0, and changes nothing
APB access in flight when a core reset starts     ends with ``PSLVERR`` and read data 0; a write may or may not have taken
                                                  effect. A reset that starts less than two ``pclk`` cycles before
                                                  ``PREADY`` would rise, or later, lets the access end normally with its
                                                  read data.
``presetn`` during an APB access                  the access takes effect whole or not at all; the first access after
                                                  ``presetn`` waits until the old one has finished in the core
simultaneous CTRL write and stream words          the write acts between two cycles; words taken before it follow the old
                                                  enables
================================================= ==========================================================================

Resets
------

================= ============================================================================================
reset             effect
================= ============================================================================================
``rst_n`` alone   Clears the core domain of both levels, including every core register. The vote tables are
                  cleared in the 256 cycles after the reset ends, and ``hit_ready`` of each partition stays low
                  until then. Disabled streams (CTRL is 0 after reset) are discarded, so ``hitN_ready`` is high
                  from the third rising edge of ``clk`` after ``rst_n`` rises. APB accesses to any address end with ``PSLVERR`` while the
                  core is in reset, and the APB side learns of the reset's end two ``pclk`` cycles later.
``presetn`` alone Clears the APB slave only. Core registers, traffic, tables and records are unchanged.
both              Both of the above. The segment tables are never cleared.
================= ============================================================================================

Scan
----

In function ``test_mode`` and ``scan_en`` are 0. In scan shift both are 1, both clocks run at 25 MHz, and the eight chains
shift from ``scan_in`` to ``scan_out``. Each block chain holds a top segment and two partition chains. The SRAMs are not
accessed while ``scan_en`` is 1.
