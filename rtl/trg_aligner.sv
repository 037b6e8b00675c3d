module trg_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [47:0] hit_data,
  input  logic        hit_valid,
  output logic        hit_ready,

  output logic        port_valid,
  output logic [15:0] port_tick,
  output logic        last_new,
  output logic [15:0] last_tick,
  output logic        taking,
  input  logic        keep,
  input  logic        joining,
  input  logic        flush,
  input  logic [15:0] release_tick,
  input  logic        release_valid,
  input  logic        release_known,
  input  logic        release_steady,
  input  logic        floor_ready,
  input  logic        following,
  input  logic        holding,
  output logic [15:0] cap,
  output logic        end_valid,
  output logic [15:0] end_tick,
  output logic        next_valid,
  output logic [15:0] next_tick,
  output logic [8:0]  discarded,

  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_addr,
  output logic [47:0] sram_wdata,
  input  logic [47:0] sram_rdata,

  output logic [47:0] part_data,
  output logic        part_valid,
  input  logic        part_ready
);

  // a is later than b when (a - b) mod 2^16 lies from 1 to 32767; the borrow into bit 15 comes
  // from a compare of the low bits in five groups of three, so that no carry ripples
  function automatic logic later(input logic [15:0] a, input logic [15:0] b);
    logic [4:0] group_below;
    logic [4:1] group_equal;
    logic       below;
    group_below[0] = a[2:0] < b[2:0];
    for (int g = 1; g < 5; g++) begin
      group_below[g] = a[3*g +: 3] < b[3*g +: 3];
      group_equal[g] = a[3*g +: 3] == b[3*g +: 3];
    end
    below = group_below[4]
          | (group_equal[4] & group_below[3])
          | (group_equal[4] & group_equal[3] & group_below[2])
          | (group_equal[4] & group_equal[3] & group_equal[2] & group_below[1])
          | (group_equal[4] & group_equal[3] & group_equal[2] & group_equal[1] & group_below[0]);
    return (a != b) & ~(a[15] ^ b[15] ^ below);
  endfunction

  // a has reached b when it is b or later than b, so of two ticks 32,768 apart neither has
  // reached the other
  function automatic logic has_reached(input logic [15:0] a, input logic [15:0] b);
    logic [4:0] group_below;
    logic [4:1] group_equal;
    logic       below;
    group_below[0] = a[2:0] < b[2:0];
    for (int g = 1; g < 5; g++) begin
      group_below[g] = a[3*g +: 3] < b[3*g +: 3];
      group_equal[g] = a[3*g +: 3] == b[3*g +: 3];
    end
    below = group_below[4]
          | (group_equal[4] & group_below[3])
          | (group_equal[4] & group_equal[3] & group_below[2])
          | (group_equal[4] & group_equal[3] & group_equal[2] & group_below[1])
          | (group_equal[4] & group_equal[3] & group_equal[2] & group_equal[1] & group_below[0]);
    return ~(a[15] ^ b[15] ^ below);
  endfunction

  // port register
  logic [47:0] port_data;
  logic        take;
  logic        port_clk;
  logic        kept_move;

  assign take = hit_valid & hit_ready;

  trg_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
    end else begin
      port_data <= hit_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      last_new <= 1'b0;
    end else begin
      port_valid <= keep ? take | (port_valid & ~kept_move & ~flush) : take;
      last_new <= take;
    end
  end

  // join flag in place of peak time bit 0, set only on the word that joins; a stream waiting to
  // join has nothing queued, so that word always moves on in the cycle that it joins
  logic [47:0] port_word;

  always_comb begin
    port_word = port_data;
    port_word[12] = joining;
  end

  assign port_tick = port_data[45:30];
  assign last_tick = port_data[45:30];
  assign taking = take;

  // flop fifo
  logic        fifo_push;
  logic [47:0] fifo_push_data;
  logic        fifo_pop;
  logic        fifo_head_valid;
  logic [47:0] fifo_head_data;
  logic [3:0]  fifo_count;
  logic        fifo_room;
  logic        released;
  logic        out_ready;

  trg_fifo #(
    .WIDTH (48),
    .DEPTH (8)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .push       (fifo_push),
    .push_data  (fifo_push_data),
    .pop        (fifo_pop),
    .head_valid (fifo_head_valid),
    .head_data  (fifo_head_data),
    .count      (fifo_count)
  );

  // A word leaves once the release tick has reached it and it lies within the cap, so a word taken
  // half the period or more past the floor, whose compare with the release tick could read either
  // way, waits until the floor has moved on. Two kinds of word leave at once, since the partition
  // may owe the merger a close that only such a word makes: a word of a later tick than the
  // partition's open tick, and an order error, a word of an earlier tick than the partition's
  // current tick or of that tick plus 32,768, which the partition takes as of its current tick.
  logic        head_within;
  logic        at_once;

  assign released = release_valid & has_reached(release_tick, fifo_head_data[45:30]) & head_within;
  assign fifo_pop = fifo_head_valid & (released | at_once) & out_ready & ~flush;
  // A word joins the flop fifo only while it has room before this cycle's pop, and a drain starts
  // a cycle after the pop that lets the output advance, which keeps the release compare off the
  // push and the ready.
  logic popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped <= 1'b0;
    end else begin
      popped <= fifo_pop & ~flush;
    end
  end

  assign fifo_room = ~fifo_count[3];

  // oldest word that may still be compared with the release tick, the head or else the last head,
  // as every queued word is of that tick or later
  logic [15:0] left_tick;
  logic        left_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_tick <= '0;
      left_valid <= 1'b0;
    end else if (flush) begin
      left_valid <= 1'b0;
    end else if (fifo_head_valid) begin
      left_tick <= fifo_head_data[45:30];
      left_valid <= 1'b1;
    end
  end

  // The partition's current tick and whether it is open, as the words sent leave them: a join word
  // or a word of a later tick makes its tick current, a word of a later tick closes an open tick
  // first, and an order error is taken as of the current tick, or discarded once that tick has
  // ended. From these the merger learns the last tick that a word sent ended, and the tick of the
  // stream's next word, the current tick while it is open or else the queue's head.
  logic        sent_open;
  logic [15:0] sent_tick;
  logic        head_join;
  logic        head_ends;
  logic        head_later;

  assign head_join = fifo_head_data[12];
  assign head_ends = fifo_head_data[47] | fifo_head_data[46];
  assign head_later = head_join | later(fifo_head_data[45:30], sent_tick);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_open <= 1'b0;
      sent_tick <= '0;
      end_valid <= 1'b0;
      end_tick <= '0;
    end else if (fifo_pop) begin
      if (head_later) begin
        sent_open <= ~head_ends;
        sent_tick <= fifo_head_data[45:30];
        if (head_ends) begin
          end_valid <= 1'b1;
          end_tick <= fifo_head_data[45:30];
        end else if (sent_open && !head_join) begin
          end_valid <= 1'b1;
          end_tick <= sent_tick;
        end
      end else begin
        sent_open <= sent_open & ~head_ends;
        if (head_ends && sent_open) begin
          end_valid <= 1'b1;
          end_tick <= sent_tick;
        end
      end
    end
  end

  // words that leave at once, chosen a cycle ahead, for a head that no pop replaces; a join word
  // starts the partition afresh and is never one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_once <= 1'b0;
    end else begin
      at_once <= fifo_head_valid & ~fifo_pop & ~flush & ~head_join
               & (head_later ? sent_open : fifo_head_data[45:30] != sent_tick);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_tick <= '0;
    end else if (fifo_pop) begin
      next_valid <= 1'b1;
      next_tick <= head_later ? fifo_head_data[45:30] : sent_tick;
    end else begin
      next_valid <= sent_open | (fifo_head_valid & ~flush & head_later);
      next_tick <= sent_open ? sent_tick : fifo_head_data[45:30];
    end
  end

  // The cap lies half the tick period, less one tick, past the floor, the earlier of the release
  // tick and the oldest word here. A stream whose bound follows its port and has passed the cap
  // is held, and takes no word from the next cycle on, as the aligner control reports while the
  // hold lasts. Once the stream's bound is in use, the floor moves only forward, to a tick from
  // the floor to half the period past it: to the oldest word when that is the earlier and lies
  // there, or else to the release tick when that lies there. An order error behind the floor or
  // the word that started a hold is thus passed over, and a release tick further away, whose
  // order the modular compare cannot tell, leaves the floor where it is. Each candidate is
  // compared with the cap, one cycle old, and has its own adder, which keeps the adders off the
  // compares' path. Until the floor is in use the cap may come from a release tick that was not
  // yet the stream's, so a queued word is within it then. A release tick made from an excursion
  // moves no floor.
  logic [15:0] floor_tick;
  logic        floor_valid;
  logic        floor_earlier;
  logic [15:0] cap_after;
  logic        oldest_near;
  logic        release_near;
  logic [15:0] oldest_cap;
  logic [15:0] release_cap;

  assign floor_tick = fifo_head_valid ? fifo_head_data[45:30] : left_tick;
  assign floor_valid = fifo_head_valid | left_valid;
  assign floor_earlier = floor_valid & (~release_known | later(release_tick, floor_tick));

  assign cap_after = cap + 1'b1;
  assign oldest_near = has_reached(cap, floor_tick) | (floor_tick == cap_after);
  assign release_near = has_reached(cap, release_tick) | (release_tick == cap_after);
  assign oldest_cap = floor_tick + 16'h7fff;
  assign release_cap = release_tick + 16'h7fff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap <= '0;
    end else if (release_steady) begin
      if (!floor_ready) begin
        cap <= floor_earlier ? oldest_cap : release_cap;
      end else if (floor_earlier && oldest_near) begin
        cap <= oldest_cap;
      end else if (release_near) begin
        cap <= release_cap;
      end
    end
  end

  assign head_within = ~floor_ready | has_reached(cap, fifo_head_data[45:30]);

  // The hold is tested here on the port register, without the aligner control's forward test,
  // which would bring the control's compares onto the ready. A discarded word or an order error
  // past the cap therefore lowers the ready for one cycle, until the control stops following it.
  logic hold;

  assign hold = following & floor_ready & later(port_data[45:30], cap);

  // spill fifo in the sram
  logic        drain;
  logic [8:0]  spill_count;
  logic [7:0]  spill_write_pointer;
  logic [7:0]  spill_read_pointer;
  logic        read_issued;
  logic        capture_valid;
  logic [47:0] capture_data;
  logic        capture_clk;
  logic        spill_empty;
  logic        kept_to_fifo;
  logic        kept_to_sram;
  logic        spill_read;
  logic [3:0]  reserved;
  logic [8:0]  spill_count_kept;
  logic [8:0]  spill_count_discarded;
  logic [7:0]  spill_write_pointer_kept;
  logic        drain_next;

  // keep comes late from the join compare, so each move, next state and sram pin is made for a
  // kept and for a discarded word, and keep selects between them last
  assign spill_empty = spill_count == 9'd0;
  assign kept_to_fifo = port_valid & ~flush & ~drain & spill_empty & ~read_issued & ~capture_valid & fifo_room;
  assign kept_to_sram = port_valid & ~flush & ~drain & ~kept_to_fifo & ~spill_count[8];
  assign kept_move = kept_to_fifo | kept_to_sram;

  // reads are issued only while the fifo can take every word in flight
  assign reserved = fifo_count + 4'(read_issued) + 4'(capture_valid);
  assign spill_read = drain & ~spill_empty & (reserved < 4'd8) & ~flush;

  assign fifo_push = keep ? (capture_valid | kept_to_fifo) & ~flush : capture_valid & ~flush;
  assign fifo_push_data = capture_valid ? capture_data : port_word;

  assign sram_enable = keep ? kept_to_sram | spill_read : spill_read;
  assign sram_write = keep & kept_to_sram;
  assign sram_addr = keep ? (kept_to_sram ? spill_write_pointer : spill_read_pointer) : spill_read_pointer;
  assign sram_wdata = port_word;

  trg_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // sram read data goes straight into this register
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= sram_rdata;
    end
  end

  assign spill_count_kept = spill_count + 9'(kept_to_sram) - 9'(spill_read);
  assign spill_count_discarded = spill_count - 9'(spill_read);
  assign spill_write_pointer_kept = kept_to_sram ? spill_write_pointer + 1'b1 : spill_write_pointer;

  // A drain ends once its output has been held with the fifo full for 256 cycles, longer than
  // any lead that the queues hold takes to pass. The stream then takes words into the sram again,
  // since a source may hold back the other streams' next tick until this one finishes its own.
  logic       drain_blocked;
  logic [7:0] held_cycles;

  assign drain_blocked = ~popped & (reserved >= 4'd8) & (&held_cycles);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_cycles <= '0;
    end else if (!drain || popped || flush) begin
      held_cycles <= '0;
    end else if (!(&held_cycles)) begin
      held_cycles <= held_cycles + 1'b1;
    end
  end

  always_comb begin
    drain_next = drain;
    if (flush) begin
      drain_next = 1'b0;
    end else if (drain) begin
      drain_next = ~(spill_empty & ~read_issued & ~capture_valid) & ~drain_blocked;
    end else begin
      drain_next = ~spill_empty & popped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 1'b0;
      spill_count <= '0;
      spill_write_pointer <= '0;
      spill_read_pointer <= '0;
      read_issued <= 1'b0;
      capture_valid <= 1'b0;
      hit_ready <= 1'b0;
    end else if (flush) begin
      drain <= 1'b0;
      spill_count <= '0;
      spill_write_pointer <= '0;
      spill_read_pointer <= '0;
      read_issued <= 1'b0;
      capture_valid <= 1'b0;
      hit_ready <= 1'b1;
    end else begin
      drain <= drain_next;
      spill_count <= keep ? spill_count_kept : spill_count_discarded;
      spill_write_pointer <= keep ? spill_write_pointer_kept : spill_write_pointer;
      if (spill_read) begin
        spill_read_pointer <= spill_read_pointer + 1'b1;
      end
      read_issued <= spill_read;
      capture_valid <= read_issued;
      hit_ready <= ~hold & ~holding & (keep ? ~drain_next & (spill_count_kept < 9'd255) : ~drain_next & (spill_count_discarded < 9'd255));
    end
  end

  // discarded words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded <= '0;
    end else if (flush) begin
      discarded <= 9'(port_valid) + 9'(fifo_count) + spill_count + 9'(read_issued) + 9'(capture_valid);
    end else begin
      discarded <= {8'd0, port_valid & ~keep};
    end
  end

  // output beside the partition
  trg_skid #(
    .WIDTH (48)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (fifo_pop),
    .in_data   (fifo_head_data),
    .in_ready  (out_ready),
    .out_valid (part_valid),
    .out_data  (part_data),
    .out_ready (part_ready)
  );

endmodule
