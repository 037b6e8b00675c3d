module trg_hit_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load3,
  input  logic [15:0]  s2_tick,
  input  logic         issue3,
  input  logic         first3,
  input  logic         last3,
  input  logic [15:0]  s3_tick,
  input  logic [9:0]   s3_channel,
  input  logic [4:0]   s3_peak,
  input  logic         s3_end,
  input  logic         s3_join,
  input  logic         s3_is_hit,
  input  logic         s3_induction,
  input  logic         s3_plane_v,
  input  logic [7:0]   s3_index,
  input  logic         s3_channel_invalid,
  input  logic         output3,
  input  logic [639:0] dead,
  input  logic [7:0]   frame_height,
  output logic [15:0]  s3_tick_now,
  output logic         close3,
  output logic         fresh3,
  output logic         discard3,
  output logic [1:0]   order_errors,
  output logic         s5_valid,
  output logic         s5_first,
  output logic [15:0]  s5_tick,
  output logic         s5_close,
  output logic         s5_fresh,
  output logic         s5_end,
  output logic [4:0]   s5_peak,
  output logic         s5_may_output,
  output logic [119:0] s5_accepted [2],
  output logic [119:0] s5_assisted [2],
  output logic         s6_pair_gave,
  output logic         s7_pair_valid,
  output logic [7:0]   s7_pair_channel,
  output logic         s7_pair_face,
  output logic [6:0]   s7_pair_first,
  output logic [15:0]  s7_pair_mask,
  output logic         s7_pair_more,
  output logic         s7_pair_assist
);

  // tick order, tracked one stage ahead of the masks
  logic        started;
  logic        had_last;
  logic [15:0] tick_now;
  logic [9:0]  last_channel;
  logic [1:0]  pointer;
  logic        word;
  logic        fresh;
  logic        later;
  logic        earlier;
  logic        discard;
  logic        close;
  logic        channel_error;
  logic [2:0]  clear;
  logic [1:0]  pointer_next;
  logic [15:0] tick_next;

  // the word in p2 is compared with the tick that the word in p3 leaves behind,
  // so the loop through the tick register holds no subtraction
  logic [15:0] tick_ahead;
  logic [15:0] difference;
  logic        same_tick;
  logic        behind;
  logic [1:0]  step;

  assign tick_ahead = word ? tick_next : tick_now;
  assign difference = s2_tick - tick_ahead;

  always_ff @(posedge clk) begin
    if (load3) begin
      same_tick <= (difference == 16'd0);
      behind <= difference[15];
      step <= (difference > 16'd2) ? 2'd3 : difference[1:0];
    end
  end

  // the first word after reset or a join starts afresh, and a word that no open tick takes is discarded
  assign word = issue3 & first3;
  assign fresh = first3 & (~started | s3_join);
  assign later = ~fresh & ~same_tick & ~behind;
  assign earlier = ~fresh & ~same_tick & behind;
  assign discard = first3 & ~fresh & had_last & ~later;
  assign close = later & ~had_last;
  assign close3 = close;
  assign fresh3 = fresh;
  assign discard3 = discard;
  assign channel_error = ~fresh & ~later & (s3_channel <= last_channel);
  assign tick_next = (later | fresh) ? s3_tick : tick_now;
  assign s3_tick_now = tick_next;

  // slot k holds tick T when k is the pointer; a roll clears the oldest slots first
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [1:0] age;
      age = 2'((k + 5 - int'(pointer)) % 3);
      clear[k] = fresh | (later & (age < step));
    end
  end

  always_comb begin
    pointer_next = pointer;
    if (later) begin
      case (step)
        2'd1: pointer_next = (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
        2'd2: pointer_next = (pointer == 2'd0) ? 2'd2 : pointer - 2'd1;
        default: pointer_next = pointer;
      endcase
    end
  end

  // counted a cycle later, away from the tick compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_errors <= 2'd0;
    end else begin
      if (!word) begin
        order_errors <= 2'd0;
      end else if (discard) begin
        order_errors <= 2'd1;
      end else begin
        order_errors <= {1'b0, close} + {1'b0, earlier | channel_error | s3_channel_invalid};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      had_last <= 1'b0;
      tick_now <= 16'd0;
      last_channel <= 10'd0;
      pointer <= 2'd0;
    end else if (word & ~discard) begin
      started <= 1'b1;
      had_last <= (later | fresh) ? s3_end : (had_last | s3_end);
      tick_now <= tick_next;
      last_channel <= s3_channel;
      pointer <= pointer_next;
    end
  end

  // collection hit: pair j holds U channel (start + j) mod 200 and its V partner, and the V plane
  // is fed reversed, so a plain rotation by the V turn brings the partner of pair j to bit j
  function automatic logic [7:0] start_base(input int channel);
    int face;
    int c;
    face = channel / 120;
    c = channel % 120;
    start_base = 8'(((5 * c) / 6 - 50 * face + 201) % 200);
  endfunction

  function automatic logic [7:0] turn_base(input int channel);
    int face;
    int c;
    face = channel / 120;
    c = channel % 120;
    turn_base = 8'(((5 * c) / 6 - (10 * c + 3) / 6 + 50 * face + 200) % 200);
  endfunction

  logic [7:0] start_table [256];
  logic [7:0] turn_table [256];

  for (genvar channel = 0; channel < 256; channel++) begin : g_table
    if (channel < 240) begin : g_collection
      assign start_table[channel] = start_base(channel);
      assign turn_table[channel] = turn_base(channel);
    end else begin : g_beyond
      assign start_table[channel] = 8'd0;
      assign turn_table[channel] = 8'd0;
    end
  end

  logic [7:0] height;
  logic [8:0] start_less;
  logic [8:0] turn_less;
  logic [7:0] start;
  logic [7:0] turn;
  logic       collection;
  logic       back_face;

  assign height = (frame_height > 8'd200) ? 8'd200 : frame_height;
  assign start_less = {1'b0, start_table[s3_channel[7:0]]} - {1'b0, height};
  assign turn_less = {1'b0, turn_table[s3_channel[7:0]]} - {1'b0, height};
  assign start = start_less[8] ? start_less[7:0] + 8'd200 : start_less[7:0];
  assign turn = turn_less[8] ? turn_less[7:0] + 8'd200 : turn_less[7:0];
  assign collection = s3_is_hit & ~s3_induction & ~discard;
  assign back_face = (s3_channel[7:0] >= 8'd120);

  // p4 register
  logic        s4_valid;
  logic        s4_first;
  logic [1:0]  s4_pointer;
  logic        s4_set;
  logic [9:0]  s4_channel;
  logic        s4_induction;
  logic        s4_collection;
  logic        s4_plane_v;
  logic [7:0]  s4_rotation;
  logic [7:0]  s4_start;
  logic [7:0]  s4_height;
  logic        s4_face;
  logic [6:0]  s4_wire;
  logic [15:0] s4_tick;
  logic        s4_close;
  logic        s4_fresh;
  logic        s4_end;
  logic [4:0]  s4_peak;
  logic        s4_may_output;
  logic        s4_clk;
  logic [7:0]  rotation;

  assign rotation = (s3_index == 8'd0) ? 8'd0 : 8'd200 - s3_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_set <= 1'b0;
      s4_collection <= 1'b0;
    end else begin
      s4_valid <= issue3;
      s4_set <= word & s3_is_hit & ~discard;
      s4_collection <= word & collection;
    end
  end

  trg_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (issue3),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_first <= first3 & ~discard;
    s4_pointer <= pointer_next;
    s4_channel <= s3_channel;
    s4_induction <= s3_induction;
    s4_plane_v <= s3_plane_v;
    s4_rotation <= collection ? turn : rotation;
    s4_start <= start;
    s4_height <= height;
    s4_face <= back_face;
    s4_wire <= back_face ? 7'(s3_channel[7:0] - 8'd120) : s3_channel[6:0];
    s4_tick <= tick_next;
    s4_close <= word & close;
    s4_fresh <= word & fresh;
    s4_end <= last3 & s3_end & ~discard;
    s4_peak <= s3_peak;
    s4_may_output <= output3;
  end

  // hit masks of ticks T, T - 1 and T - 2 in three rotating slots
  logic [639:0] slot_mask [3];
  logic [639:0] fire;
  logic [399:0] recent;

  // a roll clears its slots as the word leaves p3, so the word in p4 already sees its own roll.
  // A bit set in the same cycle belongs to a tick that the roll drops, so the clear wins.
  logic [2:0] roll_clear;

  assign roll_clear = word ? clear : 3'd0;
  assign fire = slot_mask[0] | slot_mask[1] | slot_mask[2];

  // induction channels that fired in ticks T - 1 and T - 2
  always_comb begin
    recent = 400'd0;
    for (int k = 0; k < 3; k++) begin
      if (s4_pointer != 2'(k)) begin
        recent = recent | slot_mask[k][639:240];
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_slot
    for (genvar g = 0; g < 20; g++) begin : g_group
      logic group_set;
      logic group_enable;
      logic group_clk;

      assign group_set = s4_set & (s4_pointer == 2'(k)) & (s4_channel[9:5] == 5'(g));
      assign group_enable = roll_clear[k] | group_set;

      trg_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_enable),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      logic [31:0] bits;

      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          bits <= 32'd0;
        end else begin
          for (int b = 0; b < 32; b++) begin
            bits[b] <= ~roll_clear[k] & (bits[b] | (group_set & (s4_channel[4:0] == 5'(b))));
          end
        end
      end

      assign slot_mask[k][32*g+31:32*g] = bits;
    end
  end

  // p5 register
  logic       s5_clk;
  logic       s5_pair;
  logic [7:0] s5_start;
  logic       s5_face;
  logic [6:0] s5_wire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_pair <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_pair <= s4_valid & s4_collection;
    end
  end

  trg_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_first <= s4_first;
    s5_tick <= s4_tick;
    s5_close <= s4_close;
    s5_fresh <= s4_fresh;
    s5_end <= s4_end;
    s5_peak <= s4_peak;
    s5_may_output <= s4_may_output;
    s5_start <= s4_start;
    s5_face <= s4_face;
    s5_wire <= s4_wire;
  end

  // other-plane masks turned to the hit's frame
  logic [199:0] other_fire;
  logic [199:0] other_dead;
  logic [199:0] recent_v_reversed;
  logic [199:0] dead_v_reversed;
  logic [199:0] fire_rotated;
  logic [199:0] dead_rotated;

  for (genvar m = 0; m < 200; m++) begin : g_reverse
    assign recent_v_reversed[m] = recent[399-m];
    assign dead_v_reversed[m] = dead[639-m];
  end

  always_comb begin
    if (s4_collection) begin
      other_fire = recent_v_reversed;
      other_dead = dead_v_reversed;
    end else if (s4_plane_v) begin
      other_fire = fire[439:240];
      other_dead = dead[439:240];
    end else begin
      other_fire = fire[639:440];
      other_dead = dead[639:440];
    end
  end

  trg_face_rotator u_fire_rotator (
    .plane_bits (other_fire),
    .amount     (s4_rotation),
    .rotated    (fire_rotated)
  );

  trg_face_rotator u_dead_rotator (
    .plane_bits (other_dead),
    .amount     (s4_rotation),
    .rotated    (dead_rotated)
  );

  // U masks of a collection hit turned to the first pair
  logic [199:0] u_fire_turned;
  logic [199:0] u_dead_turned;

  trg_face_rotator u_pair_fire_rotator (
    .plane_bits (recent[199:0]),
    .amount     (s4_start),
    .rotated    (u_fire_turned)
  );

  trg_face_rotator u_pair_dead_rotator (
    .plane_bits (dead[439:240]),
    .amount     (s4_start),
    .rotated    (u_dead_turned)
  );

  // crossings of each face as the word sees them, or the pairs of a collection hit
  logic [119:0] accepted [2];
  logic [119:0] assisted [2];

  trg_crossing u_crossing (
    .fire_rotated    (fire_rotated),
    .dead_rotated    (dead_rotated),
    .collection_fire (fire[239:0]),
    .collection_dead (dead[239:0]),
    .pairs           (s4_collection),
    .u_fire_turned   (u_fire_turned),
    .u_dead_turned   (u_dead_turned),
    .height          (s4_height),
    .accepted        (accepted),
    .assisted        (assisted)
  );

  logic mask_clk;

  trg_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (s4_valid & (s4_induction | s4_collection)),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    s5_accepted <= accepted;
    s5_assisted <= assisted;
  end

  // p5: lowest accepted pair and the two groups of sixteen from its group on
  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    lowest_set = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = 4'(i);
      end
    end
  endfunction

  function automatic logic [3:0] highest_set(input logic [15:0] bits);
    highest_set = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (bits[i]) begin
        highest_set = 4'(i);
      end
    end
  endfunction

  logic [207:0] pair_padded;
  logic [239:0] pair_extended;
  logic [199:0] pair_assisted;
  logic [12:0]  group_any;
  logic [3:0]   group_low [13];
  logic [3:0]   group_high [13];
  logic [3:0]   low_group;
  logic [3:0]   high_group;
  logic [31:0]  pair_window;

  assign pair_padded = {8'd0, s5_accepted[1][79:0], s5_accepted[0]};
  assign pair_extended = {32'd0, pair_padded};
  assign pair_assisted = {s5_assisted[1][79:0], s5_assisted[0]};

  for (genvar g = 0; g < 13; g++) begin : g_pair_group
    assign group_any[g] = |pair_padded[16*g+15:16*g];
    assign group_low[g] = lowest_set(pair_padded[16*g+15:16*g]);
    assign group_high[g] = highest_set(pair_padded[16*g+15:16*g]);
  end

  always_comb begin
    low_group = 4'd0;
    for (int g = 12; g >= 0; g--) begin
      if (group_any[g]) begin
        low_group = 4'(g);
      end
    end
  end

  always_comb begin
    high_group = 4'd0;
    for (int g = 0; g < 13; g++) begin
      if (group_any[g]) begin
        high_group = 4'(g);
      end
    end
  end

  always_comb begin
    pair_window = 32'd0;
    for (int g = 0; g < 13; g++) begin
      if (low_group == 4'(g)) begin
        pair_window = pair_extended[16*g+:32];
      end
    end
  end

  // p6 register
  logic [31:0] s6_window;
  logic [3:0]  s6_offset;
  logic [7:0]  s6_lowest;
  logic [7:0]  s6_highest;
  logic        s6_assist;
  logic [7:0]  s6_start;
  logic        s6_face;
  logic [6:0]  s6_wire;
  logic        s6_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_pair_gave <= 1'b0;
    end else begin
      s6_pair_gave <= s5_pair & (|group_any);
    end
  end

  trg_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_pair),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_window <= pair_window;
    s6_offset <= group_low[low_group];
    s6_lowest <= {low_group, group_low[low_group]};
    s6_highest <= {high_group, group_high[high_group]};
    s6_assist <= |pair_assisted;
    s6_start <= s5_start;
    s6_face <= s5_face;
    s6_wire <= s5_wire;
  end

  // p6: mask, more and the U channel of the lowest pair
  logic [15:0] pair_mask;
  logic [8:0]  span_end;
  logic [8:0]  channel_sum;

  assign pair_mask = 16'(s6_window >> s6_offset);
  assign span_end = {1'b0, s6_lowest} + 9'd16;
  assign channel_sum = {1'b0, s6_start} + {1'b0, s6_lowest};

  // p7 register
  logic s7_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_pair_valid <= 1'b0;
    end else begin
      s7_pair_valid <= s6_pair_gave;
    end
  end

  trg_clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (s6_pair_gave),
    .test_enable (scan_en),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_pair_channel <= (channel_sum >= 9'd200) ? 8'(channel_sum - 9'd200) : channel_sum[7:0];
    s7_pair_face <= s6_face;
    s7_pair_first <= s6_wire;
    s7_pair_mask <= pair_mask;
    s7_pair_more <= ({1'b0, s6_highest} >= span_end);
    s7_pair_assist <= s6_assist;
  end

endmodule
