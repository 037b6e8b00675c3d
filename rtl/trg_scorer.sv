module trg_scorer #(
  parameter int LANE_COUNT = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  output logic                  clear_done,
  input  logic                  load2,
  input  logic                  load3,
  input  logic                  p1_valid,
  input  logic                  p1_induction,
  input  logic                  p1_plane_v,
  input  logic [7:0]            p1_index,
  output logic                  wait1,
  input  logic                  s2_valid,
  input  logic                  s2_induction,
  input  logic                  s2_plane_v,
  input  logic [7:0]            s2_index,
  input  logic                  s3_valid,
  input  logic                  s3_induction,
  input  logic                  s3_plane_v,
  input  logic [7:0]            s3_index,
  input  logic [15:0]           s3_tick_now,
  output logic [19:0]           s3_rank_votes,
  input  logic                  issue3,
  input  logic                  fresh3,
  input  logic                  discard3,
  input  logic                  first3,
  input  logic                  last3,
  input  logic [15:0]           s5_tick,
  input  logic [LANE_COUNT-1:0] s6_gave,
  input  logic [1:0]            s6_slot [LANE_COUNT],
  output logic [19:0]           s7_votes,
  output logic [15:0]           s7_tick,
  output logic                  s7_plane_v,
  output logic [7:0]            s7_index
);

  // a unit held in p3 after its read lets the six units ahead of it write back first
  localparam int RECORDS = 6;

  // clear both vote tables after reset
  logic [7:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= 8'd0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 8'd1;
      clear_done <= (clear_address == 8'd255);
    end
  end

  // vote tables: port A reads at p1, port B writes back at p6
  logic        move1;
  logic        read_u;
  logic        read_v;
  logic [31:0] uvote_rdata;
  logic [31:0] vvote_rdata;
  logic        s7_write;
  logic [31:0] s7_entry;
  logic        write_u;
  logic        write_v;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  assign move1 = p1_valid & ~wait1 & load2;
  assign read_u = move1 & p1_induction & ~p1_plane_v;
  assign read_v = move1 & p1_induction & p1_plane_v;
  assign write_u = ~clear_done | (s7_write & ~s7_plane_v);
  assign write_v = ~clear_done | (s7_write & s7_plane_v);
  assign write_address = clear_done ? s7_index : clear_address;
  assign write_data = clear_done ? s7_entry : 32'd0;

  trg_sram_2p_256x32 u_uvote (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_u),
    .read_addr    (p1_index),
    .read_data    (uvote_rdata),
    .write_enable (write_u),
    .write_addr   (write_address),
    .write_data   (write_data)
  );

  trg_sram_2p_256x32 u_vvote (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_v),
    .read_addr    (p1_index),
    .read_data    (vvote_rdata),
    .write_enable (write_v),
    .write_addr   (write_address),
    .write_data   (write_data)
  );

  // read data goes straight into flops
  logic        capture_u;
  logic        capture_v;
  logic        capture_u_clk;
  logic        capture_v_clk;
  logic [31:0] uvote_entry;
  logic [31:0] vvote_entry;

  assign capture_u = load3 & s2_valid & s2_induction & ~s2_plane_v;
  assign capture_v = load3 & s2_valid & s2_induction & s2_plane_v;

  trg_clock_gate u_capture_u_gate (
    .clk         (clk),
    .enable      (capture_u),
    .test_enable (scan_en),
    .gated_clk   (capture_u_clk)
  );

  trg_clock_gate u_capture_v_gate (
    .clk         (clk),
    .enable      (capture_v),
    .test_enable (scan_en),
    .gated_clk   (capture_v_clk)
  );

  always_ff @(posedge capture_u_clk) begin
    uvote_entry <= uvote_rdata;
  end

  always_ff @(posedge capture_v_clk) begin
    vvote_entry <= vvote_rdata;
  end

  logic [31:0] s3_entry;

  assign s3_entry = s3_plane_v ? vvote_entry : uvote_entry;

  // units from p4 to p7
  logic        s4_valid;
  logic        s4_induction;
  logic        s4_write;
  logic        s4_first;
  logic [8:0]  s4_key;
  logic [31:0] s4_entry;
  logic        s5_valid;
  logic        s5_induction;
  logic        s5_write;
  logic        s5_first;
  logic [8:0]  s5_key;
  logic [31:0] s5_entry;
  logic        s4_fresh;
  logic        s5_fresh;
  logic        s6_fresh;
  logic        s6_valid;
  logic        s6_induction;
  logic        s6_write;
  logic        s6_first;
  logic [8:0]  s6_key;
  logic [19:0] s6_entry;
  logic [15:0] s6_tick;
  logic [8:0]  s7_key;

  assign s7_plane_v = s7_key[8];
  assign s7_index = s7_key[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_induction <= 1'b0;
      s4_write <= 1'b0;
      s4_fresh <= 1'b0;
      s5_valid <= 1'b0;
      s5_induction <= 1'b0;
      s5_write <= 1'b0;
      s5_fresh <= 1'b0;
      s6_valid <= 1'b0;
      s6_induction <= 1'b0;
      s6_write <= 1'b0;
      s6_fresh <= 1'b0;
      s7_write <= 1'b0;
    end else begin
      s4_valid <= issue3;
      s4_induction <= issue3 & s3_induction & ~discard3;
      s4_write <= issue3 & s3_induction & ~discard3 & last3;
      s4_fresh <= issue3 & fresh3;
      s5_valid <= s4_valid;
      s5_induction <= s4_induction;
      s5_write <= s4_write;
      s5_fresh <= s4_fresh;
      s6_valid <= s5_valid;
      s6_induction <= s5_induction;
      s6_write <= s5_write;
      s6_fresh <= s5_fresh;
      s7_write <= s6_write;
    end
  end

  logic s4_clk;
  logic s5_clk;
  logic s6_clk;
  logic s6_tick_clk;

  trg_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (issue3 & s3_induction & ~discard3),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  trg_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_induction),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  trg_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_induction),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  trg_clock_gate u_s6_tick_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_tick_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_first <= first3;
    s4_key <= {s3_plane_v, s3_index};
    s4_entry <= s3_entry;
  end

  always_ff @(posedge s5_clk) begin
    s5_first <= s4_first;
    s5_key <= s4_key;
    s5_entry <= s4_entry;
  end

  always_ff @(posedge s6_tick_clk) begin
    s6_tick <= s5_tick;
  end

  // record of recent write-backs, newest first
  logic             record_valid [RECORDS];
  logic [8:0]       record_key [RECORDS];
  logic [31:0]      record_entry [RECORDS];
  logic             record_clk;

  trg_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (s7_write),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < RECORDS; i++) begin
        record_valid[i] <= 1'b0;
      end
    end else begin
      record_valid[0] <= 1'b1;
      for (int i = 1; i < RECORDS; i++) begin
        record_valid[i] <= record_valid[i-1];
      end
    end
  end

  always_ff @(posedge record_clk) begin
    record_key[0] <= s7_key;
    record_entry[0] <= s7_entry;
    for (int i = 1; i < RECORDS; i++) begin
      record_key[i] <= record_key[i-1];
      record_entry[i] <= record_entry[i-1];
    end
  end

  // base entry for the unit in p5, chosen one stage ahead: the unit in p6 will be in p7,
  // and the record will have taken the write-back of the unit now in p7
  logic               forward;
  logic [RECORDS-1:0] record_match;
  logic [RECORDS-1:0] record_select;

  assign forward = s6_write & (s6_key == s5_key);

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      logic       valid_next;
      logic [8:0] key_next;
      if (s7_write) begin
        valid_next = (i == 0) ? 1'b1 : record_valid[i-1];
        key_next = (i == 0) ? s7_key : record_key[i-1];
      end else begin
        valid_next = record_valid[i];
        key_next = record_key[i];
      end
      record_match[i] = valid_next & (key_next == s5_key);
    end
  end

  // every candidate base has its stamp now, so each decay is found beside the compares
  function automatic logic [2:0] decay_shift(input logic [11:0] now, input logic [11:0] stamp);
    logic [11:0] age;
    age = now - stamp;
    decay_shift = (age > 12'd5) ? 3'd5 : age[2:0];
  endfunction

  logic [2:0] forward_shift;
  logic [2:0] table_shift;
  logic [2:0] record_shift [RECORDS];
  logic [2:0] shift;

  assign forward_shift = decay_shift(s5_tick[11:0], s6_tick[11:0]);
  assign table_shift = decay_shift(s5_tick[11:0], s5_entry[11:0]);

  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      logic [11:0] stamp_next;
      if (s7_write) begin
        stamp_next = (i == 0) ? s7_entry[11:0] : record_entry[i-1][11:0];
      end else begin
        stamp_next = record_entry[i][11:0];
      end
      record_shift[i] = decay_shift(s5_tick[11:0], stamp_next);
    end
  end

  always_comb begin
    record_select = '0;
    shift = table_shift;
    for (int i = RECORDS - 1; i >= 0; i--) begin
      if (record_match[i]) begin
        record_select = '0;
        record_select[i] = 1'b1;
        shift = record_shift[i];
      end
    end
    if (forward) begin
      record_select = '0;
      shift = forward_shift;
    end
  end

  // half-period flags, two per channel, read over all 256 indices so that no read passes the end
  logic [199:0] current_half [2];
  logic [199:0] previous_half [2];
  logic [255:0] current_read [2];
  logic [255:0] previous_read [2];
  logic [4:0]   flag_half;
  logic         raw_current;
  logic         raw_previous;

  for (genvar p = 0; p < 2; p++) begin : g_read
    assign current_read[p] = {56'd0, current_half[p]};
    assign previous_read[p] = {56'd0, previous_half[p]};
  end

  assign raw_current = current_read[s5_key[8]][s5_key[7:0]];
  assign raw_previous = previous_read[s5_key[8]][s5_key[7:0]];

  // p6 selection register
  logic               s6_forward;
  logic [RECORDS-1:0] s6_record_select;
  logic               s6_raw_current;
  logic               s6_raw_previous;
  logic [2:0]         s6_shift;

  always_ff @(posedge s6_clk) begin
    s6_first <= s5_first;
    s6_key <= s5_key;
    s6_entry <= s5_entry[31:12];
    s6_forward <= forward;
    s6_record_select <= record_select;
    s6_raw_current <= raw_current;
    s6_raw_previous <= raw_previous;
    s6_shift <= shift;
  end

  // flags as the unit in p6 sees them
  logic       s7_shift_half;
  logic       s7_clear_half;
  logic [4:0] half_step;
  logic       shift_half;
  logic       clear_half;
  logic       current_seen;
  logic       previous_seen;
  logic       live;

  assign half_step = s6_tick[15:11] - flag_half;
  assign shift_half = s6_valid & (half_step == 5'd1);
  assign clear_half = s6_valid & (s6_fresh | (half_step > 5'd1));

  always_comb begin
    logic current_after;
    logic previous_after;
    current_after = (s7_shift_half | s7_clear_half) ? 1'b0 : s6_raw_current;
    current_after = current_after | s6_forward;
    previous_after = s7_clear_half ? 1'b0 : (s7_shift_half ? s6_raw_current : s6_raw_previous);
    current_seen = (shift_half | clear_half) ? 1'b0 : current_after;
    previous_seen = clear_half ? 1'b0 : (shift_half ? current_after : previous_after);
  end

  assign live = current_seen | previous_seen;

  // read-modify-write
  logic [19:0] base;
  logic [3:0]  gave;
  logic [3:0]  gave_before;
  logic [3:0]  gave_total;
  logic [19:0] new_votes;

  always_comb begin
    base = s6_entry;
    for (int i = RECORDS - 1; i >= 0; i--) begin
      if (s6_record_select[i]) begin
        base = record_entry[i][31:12];
      end
    end
    if (s6_forward) begin
      base = s7_entry[31:12];
    end
  end


  always_comb begin
    gave = 4'd0;
    for (int k = 0; k < LANE_COUNT; k++) begin
      if (s6_gave[k]) begin
        gave[s6_slot[k]] = 1'b1;
      end
    end
  end

  assign gave_total = gave | (s6_first ? 4'd0 : gave_before);

  for (genvar s = 0; s < 4; s++) begin : g_vote
    logic [4:0] stored;
    logic [4:0] decayed;
    logic [5:0] raised;

    assign stored = base[5*s+4:5*s];
    assign decayed = live ? (stored >> s6_shift) : 5'd0;
    assign raised = {1'b0, decayed} + 6'd4;
    assign new_votes[5*s+4:5*s] = gave_total[s] ? (raised[5] ? 5'd31 : raised[4:0]) : decayed;
  end

  if (LANE_COUNT < 4) begin : g_passes
    logic [3:0] gave_held;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gave_held <= 4'd0;
      end else if (s6_induction) begin
        gave_held <= s6_write ? 4'd0 : gave_total;
      end
    end

    assign gave_before = gave_held;
  end else begin : g_single
    assign gave_before = 4'd0;
  end

  // flags follow the ticks and take each write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_half <= 5'd0;
      s7_shift_half <= 1'b0;
      s7_clear_half <= 1'b0;
    end else begin
      if (s6_valid) begin
        flag_half <= s6_tick[15:11];
      end
      s7_shift_half <= shift_half;
      s7_clear_half <= clear_half;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_plane
    for (genvar g = 0; g < 25; g++) begin : g_group
      logic group_set;
      logic group_clk;

      assign group_set = s6_write & (s6_key[8] == 1'(p)) & (s6_key[7:3] == 5'(g));

      trg_clock_gate u_gate (
        .clk         (clk),
        .enable      (shift_half | clear_half | group_set),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      logic [7:0] current_bits;
      logic [7:0] previous_bits;

      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          current_bits <= 8'd0;
          previous_bits <= 8'd0;
        end else begin
          for (int b = 0; b < 8; b++) begin
            current_bits[b] <= ((shift_half | clear_half) ? 1'b0 : current_bits[b]) | (group_set & (s6_key[2:0] == 3'(b)));
            previous_bits[b] <= clear_half ? 1'b0 : (shift_half ? current_bits[b] : previous_bits[b]);
          end
        end
      end

      assign current_half[p][8*g+7:8*g] = current_bits;
      assign previous_half[p][8*g+7:8*g] = previous_bits;
    end
  end

  // p7 register
  logic s7_clk;
  logic s7_tick_clk;

  trg_clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (s6_induction),
    .test_enable (scan_en),
    .gated_clk   (s7_clk)
  );

  trg_clock_gate u_s7_tick_gate (
    .clk         (clk),
    .enable      (s6_valid),
    .test_enable (scan_en),
    .gated_clk   (s7_tick_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_key <= s6_key;
    s7_entry <= {new_votes, s6_tick[11:0]};
  end

  always_ff @(posedge s7_tick_clk) begin
    s7_tick <= s6_tick;
  end

  assign s7_votes = s7_entry[31:12];

  // one pass at a time per channel below four lanes
  if (LANE_COUNT < 4) begin : g_wait
    logic [8:0] p1_key;
    logic       busy;
    logic       s7_induction;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s7_induction <= 1'b0;
      end else begin
        s7_induction <= s6_induction;
      end
    end

    assign p1_key = {p1_plane_v, p1_index};
    assign busy = (s2_valid & s2_induction & ({s2_plane_v, s2_index} == p1_key))
                | (s3_valid & s3_induction & ({s3_plane_v, s3_index} == p1_key))
                | (s4_induction & (s4_key == p1_key))
                | (s5_induction & (s5_key == p1_key))
                | (s6_induction & (s6_key == p1_key))
                | (s7_induction & (s7_key == p1_key));
    assign wait1 = p1_valid & p1_induction & busy;

    // decayed votes of the unit in p3 for its rank
    logic [11:0] rank_age;
    logic [2:0]  rank_shift;
    logic [4:0]  rank_step;
    logic        rank_current;
    logic        rank_previous;
    logic        rank_live;

    assign rank_age = s3_tick_now[11:0] - s3_entry[11:0];
    assign rank_shift = (rank_age > 12'd5) ? 3'd5 : rank_age[2:0];
    assign rank_step = s3_tick_now[15:11] - flag_half;
    assign rank_current = current_read[s3_plane_v][s3_index];
    assign rank_previous = previous_read[s3_plane_v][s3_index];

    // flags that a fresh start ahead will clear read as clear already
    logic fresh_ahead;

    assign fresh_ahead = fresh3 | s4_fresh | s5_fresh | s6_fresh;
    assign rank_live = ~fresh_ahead
                     & ((rank_step == 5'd0) ? (rank_current | rank_previous) : ((rank_step == 5'd1) & rank_current));

    for (genvar s = 0; s < 4; s++) begin : g_rank
      logic [4:0] stored;

      assign stored = s3_entry[12+5*s+4:12+5*s];
      assign s3_rank_votes[5*s+4:5*s] = rank_live ? (stored >> rank_shift) : 5'd0;
    end
  end else begin : g_no_wait
    assign wait1 = 1'b0;
    assign s3_rank_votes = 20'd0;
  end

endmodule
