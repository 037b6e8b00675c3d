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
  input  logic         s3_is_hit,
  input  logic         s3_induction,
  input  logic         s3_plane_v,
  input  logic [7:0]   s3_index,
  input  logic         s3_channel_invalid,
  input  logic         output3,
  input  logic [639:0] dead,
  output logic [15:0]  s3_tick_now,
  output logic         close3,
  output logic [1:0]   order_errors,
  output logic         s5_valid,
  output logic         s5_first,
  output logic [15:0]  s5_tick,
  output logic         s5_close,
  output logic         s5_end,
  output logic [4:0]   s5_peak,
  output logic         s5_may_output,
  output logic [119:0] s5_accepted [2],
  output logic [119:0] s5_assisted [2]
);

  // tick order, tracked one stage ahead of the masks
  logic        started;
  logic        had_last;
  logic [15:0] tick_now;
  logic [9:0]  last_channel;
  logic [1:0]  pointer;
  logic        word;
  logic        later;
  logic        earlier;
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

  assign word = issue3 & first3;
  assign later = started & ~same_tick & ~behind;
  assign earlier = started & ~same_tick & behind;
  assign close = later & ~had_last;
  assign close3 = close;
  assign channel_error = started & ~later & (s3_channel <= last_channel);
  assign tick_next = (later | ~started) ? s3_tick : tick_now;
  assign s3_tick_now = tick_next;

  // slot k holds tick T when k is the pointer; a roll clears the oldest slots first
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [1:0] age;
      age = 2'((k + 5 - int'(pointer)) % 3);
      clear[k] = later & (age < step);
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
      order_errors <= word ? ({1'b0, close} + {1'b0, earlier | channel_error | s3_channel_invalid}) : 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      had_last <= 1'b0;
      tick_now <= 16'd0;
      last_channel <= 10'd0;
      pointer <= 2'd0;
    end else if (word) begin
      started <= 1'b1;
      had_last <= (later | ~started) ? s3_end : (had_last | s3_end);
      tick_now <= tick_next;
      last_channel <= s3_channel;
      pointer <= pointer_next;
    end
  end

  // p4 register
  logic        s4_valid;
  logic        s4_first;
  logic [1:0]  s4_pointer;
  logic        s4_set;
  logic [9:0]  s4_channel;
  logic        s4_induction;
  logic        s4_plane_v;
  logic [7:0]  s4_rotation;
  logic [15:0] s4_tick;
  logic        s4_close;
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
    end else begin
      s4_valid <= issue3;
      s4_set <= word & s3_is_hit;
    end
  end

  trg_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (issue3),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_first <= first3;
    s4_pointer <= pointer_next;
    s4_channel <= s3_channel;
    s4_induction <= s3_induction;
    s4_plane_v <= s3_plane_v;
    s4_rotation <= rotation;
    s4_tick <= tick_next;
    s4_close <= word & close;
    s4_end <= last3 & s3_end;
    s4_peak <= s3_peak;
    s4_may_output <= output3;
  end

  // hit masks of ticks T, T - 1 and T - 2 in three rotating slots
  logic [639:0] slot_mask [3];
  logic [639:0] fire;

  // a roll clears its slots as the word leaves p3, so the word in p4 already sees its own roll.
  // A bit set in the same cycle belongs to a tick that the roll drops, so the clear wins.
  logic [2:0] roll_clear;

  assign roll_clear = word ? clear : 3'd0;
  assign fire = slot_mask[0] | slot_mask[1] | slot_mask[2];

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
  logic s5_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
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
    s5_end <= s4_end;
    s5_peak <= s4_peak;
    s5_may_output <= s4_may_output;
  end

  // other-plane masks turned to the hit's frame
  logic [199:0] other_fire;
  logic [199:0] other_dead;
  logic [199:0] fire_rotated;
  logic [199:0] dead_rotated;

  assign other_fire = s4_plane_v ? fire[439:240] : fire[639:440];
  assign other_dead = s4_plane_v ? dead[439:240] : dead[639:440];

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

  // crossings of each face as the word sees them
  logic [119:0] accepted [2];
  logic [119:0] assisted [2];

  trg_crossing u_crossing (
    .fire_rotated    (fire_rotated),
    .dead_rotated    (dead_rotated),
    .collection_fire (fire[239:0]),
    .collection_dead (dead[239:0]),
    .accepted        (accepted),
    .assisted        (assisted)
  );

  logic mask_clk;

  trg_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (s4_valid & s4_induction),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    s5_accepted <= accepted;
    s5_assisted <= assisted;
  end

endmodule
