module trg_expander #(
  parameter int LANE_COUNT = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  load2,
  input  logic                  wait1,
  input  logic                  p1_valid,
  input  logic [15:0]           p1_tick,
  input  logic [9:0]            p1_channel,
  input  logic [4:0]            p1_peak,
  input  logic                  p1_end,
  input  logic                  p1_join,
  input  logic                  p1_is_hit,
  input  logic                  p1_induction,
  input  logic                  p1_plane_v,
  input  logic [7:0]            p1_index,
  input  logic                  p1_channel_invalid,
  input  logic [639:0]          dead,
  input  logic                  slot_valid,
  input  logic                  slot_write,
  input  logic                  slot_plane_v,
  input  logic [7:0]            slot_index,
  input  logic [63:0]           slot_wdata,
  output logic                  read_return,
  output logic [63:0]           utable_entry,
  output logic [63:0]           vtable_entry,
  output logic                  s2_valid,
  output logic                  s2_induction,
  output logic                  s2_plane_v,
  output logic [7:0]            s2_index,
  output logic [15:0]           s2_tick,
  output logic                  s3_valid,
  output logic [15:0]           s3_tick,
  output logic [9:0]            s3_channel,
  output logic [4:0]            s3_peak,
  output logic                  s3_end,
  output logic                  s3_join,
  output logic                  s3_is_hit,
  output logic                  s3_induction,
  output logic                  s3_plane_v,
  output logic [7:0]            s3_index,
  output logic                  s3_channel_invalid,
  input  logic [19:0]           s3_rank_votes,
  input  logic                  close3,
  input  logic                  fresh3,
  input  logic                  discard3,
  input  logic                  allow,
  output logic                  hold3,
  output logic                  issue3,
  output logic                  first3,
  output logic                  last3,
  output logic                  output3,
  output logic [LANE_COUNT-1:0] s4_lane_valid,
  output logic [1:0]            s4_lane_slot [LANE_COUNT],
  output logic                  s4_lane_face [LANE_COUNT],
  output logic [6:0]            s4_lane_first [LANE_COUNT],
  output logic [6:0]            s4_lane_last [LANE_COUNT]
);

  logic load3;
  logic move1;

  assign load3 = ~hold3;
  assign move1 = p1_valid & ~wait1 & load2;

  // segment tables
  logic        read_u;
  logic        read_v;
  logic        slot_fire;
  logic        utable_enable;
  logic        vtable_enable;
  logic [7:0]  table_addr;
  logic [63:0] utable_rdata;
  logic [63:0] vtable_rdata;

  assign read_u = move1 & p1_induction & ~p1_plane_v;
  assign read_v = move1 & p1_induction & p1_plane_v;
  assign slot_fire = slot_valid & load2;
  assign utable_enable = read_u | (slot_fire & ~slot_plane_v);
  assign vtable_enable = read_v | (slot_fire & slot_plane_v);
  assign table_addr = slot_valid ? slot_index : p1_index;

  trg_sram_1p_256x64 u_utable (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (utable_enable),
    .write   (slot_valid & slot_write),
    .addr    (table_addr),
    .wdata   (slot_wdata),
    .rdata   (utable_rdata)
  );

  trg_sram_1p_256x64 u_vtable (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (vtable_enable),
    .write   (slot_valid & slot_write),
    .addr    (table_addr),
    .wdata   (slot_wdata),
    .rdata   (vtable_rdata)
  );

  // p2 register while the tables are read
  logic        s2_read_u;
  logic        s2_read_v;
  logic        s2_slot_read;
  logic [9:0]  s2_channel;
  logic [4:0]  s2_peak;
  logic        s2_end;
  logic        s2_join;
  logic        s2_is_hit;
  logic        s2_channel_invalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_read_u <= 1'b0;
      s2_read_v <= 1'b0;
      s2_slot_read <= 1'b0;
    end else if (load2) begin
      s2_valid <= move1;
      s2_read_u <= read_u | (slot_fire & ~slot_write & ~slot_plane_v);
      s2_read_v <= read_v | (slot_fire & ~slot_write & slot_plane_v);
      s2_slot_read <= slot_fire & ~slot_write;
    end
  end

  // a word on a dead channel is no hit; the lookup waits for p1, away from the threshold compare
  logic [1023:0] dead_padded;
  logic          p1_dead;

  assign dead_padded = {384'd0, dead};
  assign p1_dead = dead_padded[p1_channel];

  logic s2_clk;

  trg_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (move1),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_tick <= p1_tick;
    s2_channel <= p1_channel;
    s2_peak <= p1_peak;
    s2_end <= p1_end;
    s2_join <= p1_join;
    s2_is_hit <= p1_is_hit & ~p1_dead;
    s2_induction <= p1_induction & ~p1_dead;
    s2_plane_v <= p1_plane_v;
    s2_index <= p1_index;
    s2_channel_invalid <= p1_channel_invalid;
  end

  // table read data goes straight into flops
  logic capture_u;
  logic capture_v;
  logic capture_u_clk;
  logic capture_v_clk;

  assign capture_u = load3 & s2_read_u;
  assign capture_v = load3 & s2_read_v;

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
    utable_entry <= utable_rdata;
  end

  always_ff @(posedge capture_v_clk) begin
    vtable_entry <= vtable_rdata;
  end

  // p3 register
  logic s3_slot_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_slot_read <= 1'b0;
    end else if (load3) begin
      s3_valid <= s2_valid;
      s3_slot_read <= s2_slot_read;
    end
  end

  assign read_return = s3_slot_read;

  logic s3_clk;

  trg_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (load3 & s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_tick <= s2_tick;
    s3_channel <= s2_channel;
    s3_peak <= s2_peak;
    s3_end <= s2_end;
    s3_join <= s2_join;
    s3_is_hit <= s2_is_hit;
    s3_induction <= s2_induction;
    s3_plane_v <= s2_plane_v;
    s3_index <= s2_index;
    s3_channel_invalid <= s2_channel_invalid;
  end

  // active slots of the entry; a discarded word tests nothing
  logic        tested;
  logic        collection3;
  logic        end3;
  logic [63:0] entry;
  logic [3:0]  active;
  logic        slot_face [4];
  logic [6:0]  slot_first [4];
  logic [6:0]  slot_last [4];

  assign tested = ~discard3;
  assign collection3 = s3_is_hit & ~s3_induction & tested;
  assign end3 = s3_end & tested;
  assign entry = s3_plane_v ? vtable_entry : utable_entry;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign slot_face[s] = entry[16*s+14];
    assign slot_first[s] = entry[16*s+13:16*s+7];
    assign slot_last[s] = entry[16*s+6:16*s];
    assign active[s] = s3_induction & tested & entry[16*s+15] & (slot_first[s] <= slot_last[s]) & (slot_last[s] <= 7'd119);
  end

  // lane assignment
  logic [LANE_COUNT-1:0] lane_valid;
  logic [1:0]            lane_slot [LANE_COUNT];

  if (LANE_COUNT >= 4) begin : g_direct
    assign lane_valid = active;
    for (genvar k = 0; k < 4; k++) begin : g_lane
      assign lane_slot[k] = 2'(k);
    end
    assign output3 = (|active) | close3 | fresh3 | collection3 | end3;
    assign issue3 = s3_valid & (~output3 | allow);
    assign hold3 = s3_valid & ~issue3;
    assign first3 = 1'b1;
    assign last3 = 1'b1;
  end else begin : g_ranked
    // a hit with more segments than lanes takes passes in rank order
    logic [2:0] active_count;
    logic       ranked;
    logic [4:0] decayed [4];
    logic [1:0] order [4];
    logic [1:0] pass;
    logic [2:0] pass_base;
    logic       last_pass;
    logic       issue;

    assign active_count = {2'd0, active[0]} + {2'd0, active[1]} + {2'd0, active[2]} + {2'd0, active[3]};
    assign ranked = (active_count > 3'(LANE_COUNT));

    for (genvar s = 0; s < 4; s++) begin : g_order
      assign decayed[s] = s3_rank_votes[5*s+4:5*s];
    end

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        order[i] = 2'd0;
        for (int j = 0; j < 4; j++) begin
          if (j != i && active[j]) begin
            if (ranked) begin
              if ((decayed[j] > decayed[i]) || ((decayed[j] == decayed[i]) && (j < i))) begin
                order[i] = order[i] + 2'd1;
              end
            end else if (j < i) begin
              order[i] = order[i] + 2'd1;
            end
          end
        end
      end
    end

    assign pass_base = (pass == 2'd0) ? 3'd0 : ((pass == 2'd1) ? 3'(LANE_COUNT) : 3'(2 * LANE_COUNT));
    assign last_pass = ((pass_base + 3'(LANE_COUNT)) >= active_count);

    for (genvar k = 0; k < LANE_COUNT; k++) begin : g_lane
      always_comb begin
        lane_valid[k] = 1'b0;
        lane_slot[k] = 2'd0;
        for (int i = 0; i < 4; i++) begin
          if (active[i] && ({1'b0, order[i]} == (pass_base + 3'(k)))) begin
            lane_valid[k] = 1'b1;
            lane_slot[k] = 2'(i);
          end
        end
      end
    end

    assign output3 = (|lane_valid) | ((pass == 2'd0) & (close3 | fresh3 | collection3)) | (last_pass & end3);
    assign issue = s3_valid & (~output3 | allow);
    assign hold3 = s3_valid & ~(issue & last_pass);
    assign issue3 = issue;
    assign first3 = (pass == 2'd0);
    assign last3 = last_pass;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pass <= 2'd0;
      end else if (issue) begin
        pass <= last_pass ? 2'd0 : pass + 2'd1;
      end
    end
  end

  // p4 lane segments
  logic s4_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_lane_valid <= '0;
    end else begin
      s4_lane_valid <= issue3 ? lane_valid : '0;
    end
  end

  trg_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (issue3 & s3_induction),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  for (genvar k = 0; k < LANE_COUNT; k++) begin : g_s4
    logic [1:0] slot;

    assign slot = lane_slot[k];

    always_ff @(posedge s4_clk) begin
      s4_lane_slot[k] <= slot;
      s4_lane_face[k] <= slot_face[slot];
      s4_lane_first[k] <= slot_first[slot];
      s4_lane_last[k] <= slot_last[slot];
    end
  end

endmodule
