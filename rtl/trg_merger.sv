module trg_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0][63:0] cand_data,
  input  logic [3:0]       cand_valid,
  output logic [3:0]       cand_ready,

  input  logic [3:0]       enabled,
  input  logic [3:0]       joined,
  input  logic [3:0][15:0] stream_join_tick,
  input  logic [15:0]      join_tick,
  input  logic             join_set,
  input  logic             join_missing,

  input  logic             close_allowed,
  output logic             close,
  output logic             step,
  output logic [3:0]       passed,
  output logic             clear,
  output logic [15:0]      close_tick,
  output logic [3:0]       taken,
  input  logic [3:0]       end_valid,
  input  logic [3:0][15:0] end_tick,
  input  logic [3:0]       next_valid,
  input  logic [3:0][15:0] next_tick,
  output logic [1:0]       record_valid,
  output logic [1:0][63:0] record_data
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

  // a is the tick after b when a ^ b sets exactly the bits that b + 1 flips, the lowest zero of b
  // and the ones below it, which an and of the lower bits gives for each bit without the carry
  // chain
  function automatic logic is_next(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] flips;
    flips[0] = 1'b1;
    for (int i = 1; i < 16; i++) begin
      flips[i] = &(b | ~((16'd1 << i) - 16'd1));
    end
    return (a ^ b) == flips;
  endfunction

  logic [15:0] tick;
  logic        tick_valid;

  // leap to the nearest head tick
  logic        leap;
  logic [3:0]  nearest;
  logic [3:0]  nearest_ready;

  // module inputs
  logic [3:0]       head_valid;
  logic [3:0][63:0] head_data;
  logic [3:0]       pop;
  logic [3:0]       pop_chosen;
  logic [3:0]       discard;
  logic [3:0]       done;
  logic [3:0]       eligible;
  logic [3:0]       marker_now;
  logic [3:0]       participating;
  logic [3:0]       waiting;
  logic [3:0]       started;
  logic [3:0]       ahead;
  logic [3:0]       marked;
  logic [3:0]       early;
  logic [3:0]       leap_marker;
  logic [3:0]       next_ready;
  logic [3:0]       skipped;
  logic [15:0]      tick_following;
  logic             finishing;
  logic             advance;
  logic             close_now;
  logic             step_now;
  logic             jump_now;
  logic             clear_now;
  logic             move_now;

  assign tick_following = tick + 1'b1;

  for (genvar m = 0; m < 4; m++) begin : g_input
    logic        in_take;
    logic [1:0]  count;
    logic        queued;
    logic [63:0] queued_data;
    logic        queue_pop;
    logic        head_load;
    logic        head_load_chosen;
    logic        head_clk;
    logic        head_present;
    logic [63:0] head_value;
    logic [15:0] head_tick;
    logic        head_marker;
    logic        stale;
    logic        same;
    logic        following;
    logic        follows;
    logic        reached;

    // the queue and the head are the registers beside the partition's candidate port
    assign in_take = cand_valid[m] & cand_ready[m];
    assign head_load_chosen = ~head_valid[m] | pop_chosen[m];
    assign head_load = head_load_chosen | early[m] | leap_marker[m];
    assign queue_pop = head_load & queued;

    trg_fifo #(
      .WIDTH (64),
      .DEPTH (3)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .flush      (1'b0),
      .push       (in_take & ~(head_load & ~queued)),
      .push_data  (cand_data[m]),
      .pop        (queue_pop),
      .head_valid (queued),
      .head_data  (queued_data),
      .count      (count)
    );

    trg_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load & (queued | in_take)),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_value <= '0;
      end else if (queued) begin
        head_value <= queued_data;
      end else begin
        head_value <= cand_data[m];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_present <= 1'b0;
      end else if (head_load) begin
        head_present <= queued | in_take;
      end
    end

    assign head_data[m] = head_value;
    assign head_valid[m] = head_present;

    // a word may arrive in every cycle that ready is high, so room is kept for one beyond the count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cand_ready[m] <= 1'b0;
      end else begin
        cand_ready[m] <= (3'(count) + 3'(cand_ready[m])) <= 3'd2;
      end
    end

    // A module with nothing at its port whose partition has given the marker of the last tick
    // that its stream ended has nothing before the tick that its stream began, or else before its
    // aligner's queue head. When that tick is later than the merged tick, the module has skipped
    // the merged tick. A stream that breaks the word order can end its ticks out of step with the
    // markers, and the merger may then pass a tick before such a module's candidates of it.
    logic        marker_valid;
    logic [15:0] marker_tick;
    logic        flight_clear;
    logic        hint_valid;
    logic [15:0] hint_tick;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        marker_valid <= 1'b0;
        marker_tick <= '0;
      end else if (in_take && cand_data[m][63]) begin
        marker_valid <= 1'b1;
        marker_tick <= cand_data[m][62:47];
      end
    end

    assign flight_clear = ~end_valid[m] | (marker_valid & has_reached(marker_tick, end_tick[m]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hint_valid <= 1'b0;
        hint_tick <= '0;
      end else begin
        hint_valid <= flight_clear & next_valid[m];
        hint_tick <= next_tick[m];
      end
    end

    assign skipped[m] = ~head_valid[m] & ~queued & ~in_take & hint_valid & later(hint_tick, tick);

    // head classes against the tick being merged
    assign head_tick = head_data[m][62:47];
    assign head_marker = head_data[m][63];
    assign stale = later(tick, head_tick);
    assign same = head_tick == tick;
    assign following = is_next(head_tick, tick);
    assign waiting[m] = enabled[m] & ~joined[m];
    assign reached = has_reached(tick, stream_join_tick[m]);
    assign participating[m] = enabled[m] & joined[m] & tick_valid & (started[m] | reached);

    // the join tick is compared only until the merged tick reaches it, because after half the tick
    // period of merging it would read as later than the merged tick again
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        started[m] <= 1'b0;
      end else begin
        started[m] <= participating[m];
      end
    end

    always_comb begin
      discard[m] = 1'b0;
      done[m] = 1'b1;
      eligible[m] = 1'b0;
      marker_now[m] = 1'b0;
      if (!enabled[m]) begin
        discard[m] = head_valid[m];
      end else if (waiting[m]) begin
        discard[m] = head_valid[m] & join_set & ~has_reached(head_tick, join_tick);
        done[m] = ~join_set | ~tick_valid | ~has_reached(tick, join_tick);
      end else if (!participating[m]) begin
        discard[m] = head_valid[m] & ~has_reached(head_tick, stream_join_tick[m]);
      end else begin
        discard[m] = head_valid[m] & stale;
        done[m] = (head_valid[m] & ~stale & (head_marker | ~same)) | skipped[m];
        eligible[m] = head_valid[m] & same & ~head_marker;
        marker_now[m] = head_valid[m] & same & head_marker;
      end
    end

    assign ahead[m] = head_valid[m] & ~stale & ~same;
    assign nearest_ready[m] = head_valid[m] & ~head_marker & nearest[m];
    assign next_ready[m] = participating[m] & head_valid[m] & ~head_marker & following;

    // A module's marker leaves its port head as soon as a word follows it, so that the words of
    // the next tick come forward while other modules finish, and the flag stands for it until the
    // close. A marker with nothing behind it stays, so that a flagged module's head is never empty.
    // A pass takes the markers of the tick that it reaches, and a close those of the next tick.
    assign follows = queued | in_take;
    assign early[m] = marker_now[m] & follows;
    assign leap_marker[m] = ((leap & nearest[m]) | (close_now & participating[m] & following)) & head_valid[m]
                          & head_marker & follows;

    // no reset: the flag clears in the first cycle of a core reset, as every module is then
    // disabled, and it is held on a spare flop whose clear pin is tied off
    always_ff @(posedge clk) begin
      if (advance) begin
        marked[m] <= leap_marker[m];
      end else begin
        marked[m] <= enabled[m] & (marked[m] | early[m]);
      end
    end
  end

  assign finishing = |((marker_now | marked) & enabled);

  // Once every enabled module takes part and every head is of a later tick, the merger passes
  // straight to the nearest head tick and takes its candidates in the same cycle. A module
  // still waiting or short of its join tick could take part in a tick in between, so the
  // merger then passes one tick a cycle as before.
  logic             leap_allowed;
  logic [3:0][15:0] head_ticks;
  logic [15:0]      nearest_tick;

  assign leap_allowed = (|enabled) & (&(~enabled | (joined & started)));
  assign leap = leap_allowed & (&(~enabled | ahead)) & ~(|marked);

  // Under a leap the heads lie within half the tick period ahead of the merged tick, so of two
  // unequal heads exactly one is later, and one compare serves both of a pair.
  logic [3:0][3:0] not_after;

  for (genvar m = 0; m < 4; m++) begin : g_nearest
    assign head_ticks[m] = head_data[m][62:47];
    assign not_after[m][m] = 1'b1;

    for (genvar n = m + 1; n < 4; n++) begin : g_pair
      logic pair_later;
      logic pair_equal;

      assign pair_later = later(head_ticks[m], head_ticks[n]);
      assign pair_equal = head_ticks[m] == head_ticks[n];
      assign not_after[m][n] = ~enabled[n] | ~pair_later;
      assign not_after[n][m] = ~enabled[m] | pair_later | pair_equal;
    end

    assign nearest[m] = enabled[m] & (&not_after[m]);
  end

  // heads that tie carry the same tick, so an and-or picks it
  always_comb begin
    nearest_tick = '0;
    for (int m = 0; m < 4; m++) begin
      nearest_tick = nearest_tick | (head_ticks[m] & {16{nearest[m]}});
    end
  end

  // candidate choice, two modules in turn from a rotating start; the choice among the heads of
  // the nearest tick is made beside the one for the merged tick, so that a leap adds only a
  // select to the path
  logic [1:0]      turn;
  logic [2:0][3:0] offered;
  logic [2:0][3:0] offered_first;
  logic [2:0][3:0] offered_second;
  logic [2:0][1:0] offered_last;
  logic [3:0]      chosen;
  logic [3:0]      first;
  logic [3:0]      second;

  assign offered[0] = eligible;
  assign offered[1] = nearest_ready;
  assign offered[2] = next_ready;

  for (genvar c = 0; c < 3; c++) begin : g_choice
    logic [3:0] rotated;
    logic [3:0] rotated_first;
    logic [3:0] rotated_second;
    logic [3:0] remaining;

    assign rotated = 4'({offered[c], offered[c]} >> turn);
    assign rotated_first = rotated & ~(rotated - 4'd1);
    assign remaining = rotated & ~rotated_first;
    assign rotated_second = remaining & ~(remaining - 4'd1);
    assign offered_first[c] = 4'({rotated_first, rotated_first} >> (3'd4 - 3'(turn)));
    assign offered_second[c] = 4'({rotated_second, rotated_second} >> (3'd4 - 3'(turn)));

    always_comb begin
      offered_last[c] = turn;
      for (int m = 0; m < 4; m++) begin
        if (rotated_first[m] && !(|rotated_second)) begin
          offered_last[c] = turn + 2'(m);
        end
        if (rotated_second[m]) begin
          offered_last[c] = turn + 2'(m);
        end
      end
    end
  end

  // A close takes the candidates of the next tick, which stand at the heads of the modules
  // that finished earlier. No module has a candidate of the closing tick left then, so the
  // close's choice is made beside the other two and joins them last.
  logic [3:0] chosen_base;
  logic [3:0] chosen_close;
  logic [3:0] first_base;
  logic [3:0] second_base;
  logic [1:0] turn_base;

  assign chosen_base = leap ? offered[1] : offered[0];
  assign first_base = leap ? offered_first[1] : offered_first[0];
  assign second_base = leap ? offered_second[1] : offered_second[0];
  assign chosen_close = offered[2] & {4{close_now}};
  assign chosen = chosen_base | chosen_close;
  assign first = first_base | (offered_first[2] & {4{close_now}});
  assign second = second_base | (offered_second[2] & {4{close_now}});
  assign turn_base = |chosen_base ? (leap ? offered_last[1] : offered_last[0]) + 1'b1 : turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (|chosen_close) begin
      turn <= offered_last[2] + 1'b1;
    end else begin
      turn <= turn_base;
    end
  end

  // tick advance
  logic [15:0] target;
  logic        target_valid;
  logic [15:0] distance;

  // the tick to move to when no module takes part is registered, and is not used in the cycle
  // after the enables or joins change, while it is stale
  logic [3:0] enabled_before;
  logic [3:0] joined_before;
  logic       changed;

  assign changed = (enabled != enabled_before) | (joined != joined_before);

  // The target is the earliest join tick of the modules that do not take part, since modules
  // enabled by different writes wait for different join ticks, and a module may join past the
  // first tick of another.
  logic [3:0]       pending;
  logic [1:0]       pair_second;
  logic [1:0]       pair_valid;
  logic [1:0][15:0] pair_tick;
  logic [1:0][1:0]  cross_later;
  logic             earliest_high;
  logic [15:0]      earliest;

  assign pending = enabled & ~participating;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign pair_second[p] = pending[2*p+1]
                          & (~pending[2*p] | later(stream_join_tick[2*p], stream_join_tick[2*p+1]));
    assign pair_valid[p] = pending[2*p] | pending[2*p+1];
    assign pair_tick[p] = pair_second[p] ? stream_join_tick[2*p+1] : stream_join_tick[2*p];
  end

  // the pair winners are compared through all four cross compares, made beside the pair
  // compares and selected by them, to keep a second compare out of the path to target
  for (genvar i = 0; i < 2; i++) begin : g_cross
    for (genvar j = 0; j < 2; j++) begin : g_high
      assign cross_later[i][j] = later(stream_join_tick[i], stream_join_tick[2+j]);
    end
  end

  assign earliest_high = pair_valid[1]
                       & (~pair_valid[0] | cross_later[pair_second[0]][pair_second[1]]);
  assign earliest = earliest_high ? pair_tick[1] : pair_tick[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_before <= '0;
      joined_before <= '0;
      target <= '0;
      target_valid <= 1'b0;
    end else begin
      enabled_before <= enabled;
      joined_before <= joined;
      target <= earliest;

      // a module without a join tick may join at any tick, so the merger waits for it
      if (join_set && (|waiting)) begin
        target_valid <= ~changed & ~join_missing;
      end else begin
        target_valid <= ~changed & (|(enabled & joined));
      end
    end
  end

  // the distance to that tick is registered, and is used only once it is fresh
  logic [15:0] distance_held;
  logic        distance_near;
  logic        distance_zero;
  logic        fresh;

  assign distance = target - tick;
  assign distance_near = distance_held[15:4] == 12'd0;
  assign distance_zero = distance_held[3:0] == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_held <= '0;
      fresh <= 1'b0;
    end else begin
      distance_held <= distance;
      fresh <= ~advance & ~changed;
    end
  end

  // A target within the window's history is reached in one move that keeps the history.
  always_comb begin
    close_now = 1'b0;
    step_now = 1'b0;
    jump_now = 1'b0;
    clear_now = 1'b0;
    if (|participating) begin
      if (&done) begin
        close_now = finishing & close_allowed;
        step_now = ~finishing;
      end
    end else if (target_valid && fresh && !changed) begin
      if (!tick_valid || !distance_near) begin
        clear_now = 1'b1;
      end else if (!distance_zero) begin
        jump_now = 1'b1;
      end
    end
  end

  assign move_now = clear_now | jump_now;
  assign advance = close_now | step_now | move_now;
  assign pop_chosen = discard | first | second | (marker_now & {4{close_now}});
  assign pop = pop_chosen | early | leap_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= '0;
      tick_valid <= 1'b0;
    end else if (move_now) begin
      tick <= target;
      tick_valid <= 1'b1;
    end else if (leap) begin
      tick <= nearest_tick;
    end else if (close_now || step_now) begin
      tick <= tick_following;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close <= 1'b0;
      step <= 1'b0;
      clear <= 1'b0;
      taken <= '0;
      record_valid <= '0;
    end else begin
      close <= close_now;
      step <= step_now | jump_now;
      clear <= clear_now;
      taken <= first | second;
      record_valid <= {|second, |first};
    end
  end

  // ticks moved in the last cycle, for the window; 15 or more empty it, so 15 stands for them all
  logic [15:0] tick_before;
  logic [15:0] moved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_before <= '0;
    end else begin
      tick_before <= tick;
    end
  end

  assign moved = tick - tick_before;
  assign passed = moved[15:4] != 12'd0 ? 4'd15 : moved[3:0];

  // merged records, the module number replaces bits 63 and 5
  logic [1:0]  first_module;
  logic [1:0]  second_module;
  logic [63:0] first_record;
  logic [63:0] second_record;
  logic        records_clk;
  logic        close_clk;

  always_comb begin
    first_module = 2'd0;
    second_module = 2'd0;
    for (int m = 3; m >= 0; m--) begin
      if (first[m]) begin
        first_module = 2'(m);
      end
      if (second[m]) begin
        second_module = 2'(m);
      end
    end
  end

  always_comb begin
    first_record = head_data[first_module];
    first_record[63] = first_module[1];
    first_record[5] = first_module[0];
    second_record = head_data[second_module];
    second_record[63] = second_module[1];
    second_record[5] = second_module[0];
  end

  trg_clock_gate u_records_gate (
    .clk         (clk),
    .enable      (|first),
    .test_enable (scan_en),
    .gated_clk   (records_clk)
  );

  always_ff @(posedge records_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_data <= '0;
    end else begin
      record_data[0] <= first_record;
      record_data[1] <= second_record;
    end
  end

  trg_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_now),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_tick <= '0;
    end else begin
      close_tick <= tick;
    end
  end

endmodule
