module trg_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [47:0] hit_data,
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [11:0] threshold_c,
  input  logic [11:0] threshold_u,
  input  logic [11:0] threshold_v,
  input  logic        vote_clear_done,
  input  logic        load1,
  input  logic        admit_enable,
  output logic        word_arrived,
  output logic        p1_valid,
  output logic [15:0] p1_tick,
  output logic [9:0]  p1_channel,
  output logic [4:0]  p1_peak,
  output logic        p1_end,
  output logic        p1_join,
  output logic        p1_is_hit,
  output logic        p1_induction,
  output logic        p1_plane_v,
  output logic [7:0]  p1_index,
  output logic        p1_channel_invalid
);

  // port register beside the pins, without the peak bits that no candidate carries
  logic        port_valid;
  logic [45:0] port_data;
  logic        ready_q;
  logic        word_taken;

  assign hit_ready = ready_q;
  assign word_taken = hit_valid & ready_q;
  assign word_arrived = port_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= word_taken;
    end
  end

  // a gate keeps the pin's valid off the data enables
  logic port_clk;

  trg_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (word_taken),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= {hit_data[47:15], hit_data[12:0]};
  end

  // skid buffer of two words behind the port register
  logic [1:0]  skid_count;
  logic [45:0] skid_head;
  logic [45:0] skid_tail;
  logic        skid_empty;
  logic        source_valid;
  logic [45:0] source;
  logic        take;
  logic        pop;
  logic        push;
  logic [1:0]  count_after_pop;
  logic [1:0]  skid_count_next;
  logic        head_load;
  logic        tail_load;

  assign skid_empty = (skid_count == 2'd0);
  assign source_valid = ~skid_empty | port_valid;
  assign source = skid_empty ? port_data : skid_head;
  assign take = load1 & admit_enable & source_valid;
  assign pop = take & ~skid_empty;
  assign push = port_valid & ~(take & skid_empty);
  assign count_after_pop = skid_count - {1'b0, pop};
  assign skid_count_next = count_after_pop + {1'b0, push};
  assign head_load = (pop & (skid_count == 2'd2)) | (push & (count_after_pop == 2'd0));
  assign tail_load = push & (count_after_pop == 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ready_q <= vote_clear_done & ((skid_count_next + {1'b0, word_taken}) <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      skid_head <= (pop & (skid_count == 2'd2)) ? skid_tail : port_data;
    end
    if (tail_load) begin
      skid_tail <= port_data;
    end
  end

  // word fields
  logic        source_last;
  logic        source_empty;
  logic [15:0] source_tick;
  logic [9:0]  source_channel;
  logic [4:0]  source_peak;
  logic        source_join;
  logic [11:0] source_charge;

  assign source_last = source[45];
  assign source_empty = source[44];
  assign source_tick = source[43:28];
  assign source_channel = source[27:18];
  assign source_peak = source[17:13];
  assign source_join = source[12];
  assign source_charge = source[11:0];

  // plane and charge threshold
  logic        is_collection;
  logic        is_u;
  logic        is_v;
  logic        channel_invalid;
  logic [11:0] threshold;
  logic [7:0]  index_u;
  logic [7:0]  index_v;
  logic [7:0]  index;
  logic        is_hit;
  logic        induction;

  assign is_collection = (source_channel < 10'd240);
  assign is_u = ~is_collection & (source_channel < 10'd440);
  assign channel_invalid = (source_channel >= 10'd640);
  assign is_v = ~is_collection & ~is_u & ~channel_invalid;
  assign threshold = is_collection ? threshold_c : (is_u ? threshold_u : threshold_v);
  assign index_u = source_channel[7:0] - 8'd240;
  assign index_v = source_channel[7:0] - 8'd184;
  assign index = is_u ? index_u : index_v;
  assign is_hit = ~source_empty & ~channel_invalid & (source_charge >= threshold);
  assign induction = is_hit & (is_u | is_v);

  // p1 register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else if (load1) begin
      p1_valid <= take;
    end
  end

  logic p1_clk;

  trg_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_tick <= source_tick;
    p1_channel <= source_channel;
    p1_peak <= source_peak;
    p1_end <= source_last | source_empty;
    p1_join <= source_join;
    p1_is_hit <= is_hit;
    p1_induction <= induction;
    p1_plane_v <= is_v;
    p1_index <= index;
    p1_channel_invalid <= channel_invalid;
  end

endmodule
