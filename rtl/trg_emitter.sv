module trg_emitter #(
  parameter int LANE_COUNT = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  output logic [63:0]           cand_data,
  output logic                  cand_valid,
  input  logic                  cand_ready,
  input  logic                  reserve,
  output logic                  allow,
  input  logic                  s5_valid,
  input  logic                  s5_first,
  input  logic                  s5_close,
  input  logic                  s5_fresh,
  input  logic                  s5_end,
  input  logic [4:0]            s5_peak,
  input  logic                  s5_may_output,
  input  logic [LANE_COUNT-1:0] s6_gave,
  input  logic                  s6_pair_gave,
  input  logic [LANE_COUNT-1:0] s7_lane_valid,
  input  logic [1:0]            s7_lane_slot [LANE_COUNT],
  input  logic                  s7_lane_face [LANE_COUNT],
  input  logic [6:0]            s7_lane_first [LANE_COUNT],
  input  logic [15:0]           s7_lane_mask [LANE_COUNT],
  input  logic                  s7_lane_more [LANE_COUNT],
  input  logic                  s7_lane_assist [LANE_COUNT],
  input  logic [19:0]           s7_votes,
  input  logic [15:0]           s7_tick,
  input  logic                  s7_plane_v,
  input  logic [7:0]            s7_index,
  input  logic                  s7_pair_valid,
  input  logic [7:0]            s7_pair_channel,
  input  logic                  s7_pair_face,
  input  logic [6:0]            s7_pair_first,
  input  logic [15:0]           s7_pair_mask,
  input  logic                  s7_pair_more,
  input  logic                  s7_pair_assist,
  output logic [2:0]            candidates
);

  function automatic int width_of(input int value);
    width_of = 1;
    while ((1 << width_of) <= value) begin
      width_of = width_of + 1;
    end
  endfunction

  localparam int LANE_BITS = 33;
  localparam int LANE_BASE = 55;
  localparam int BUNDLE_BITS = LANE_BASE + LANE_BITS * LANE_COUNT;
  localparam int ITEMS = LANE_COUNT + 2;
  localparam int DEPTH = 8;
  localparam int POINTER_BITS = width_of(DEPTH - 1);
  localparam int COUNT_BITS = width_of(DEPTH);

  // p6 and p7 word fields
  logic        s6_valid;
  logic        s6_first;
  logic        s6_close;
  logic        s6_fresh;
  logic        s6_end;
  logic [4:0]  s6_peak;
  logic        s6_may_output;
  logic        s7_valid;
  logic        s7_first;
  logic        s7_close;
  logic        s7_fresh;
  logic        s7_end;
  logic [4:0]  s7_peak;
  logic        s7_may_output;
  logic        s6_keeps;
  logic        refine6;
  logic        s6_clk;
  logic        s7_clk;

  assign s6_keeps = (|s6_gave) | s6_pair_gave | s6_close | s6_fresh | s6_end;
  assign refine6 = s6_valid & s6_may_output & ~s6_keeps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_may_output <= 1'b0;
      s7_valid <= 1'b0;
      s7_may_output <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_may_output <= s5_valid & s5_may_output;
      s7_valid <= s6_valid;
      s7_may_output <= s6_may_output & s6_keeps;
    end
  end

  trg_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  trg_clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (s6_valid),
    .test_enable (scan_en),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_first <= s5_first;
    s6_close <= s5_close;
    s6_fresh <= s5_fresh;
    s6_end <= s5_end;
    s6_peak <= s5_peak;
  end

  always_ff @(posedge s7_clk) begin
    s7_first <= s6_first;
    s7_close <= s6_close;
    s7_fresh <= s6_fresh;
    s7_end <= s6_end;
    s7_peak <= s6_peak;
  end

  // words per tick for the markers, whose candidates are counted as they leave
  logic [15:0] last_tick;
  logic [7:0] tick_words;
  logic [7:0] base_words;
  logic [8:0] sum_words;
  logic [7:0] after_words;

  always_comb begin
    candidates = {2'd0, s7_valid & s7_pair_valid};
    for (int k = 0; k < LANE_COUNT; k++) begin
      candidates = candidates + {2'd0, s7_valid & s7_lane_valid[k]};
    end
  end

  // a fresh start drops the counts of a tick left open
  assign base_words = (s7_close | s7_fresh) ? 8'd0 : tick_words;
  assign sum_words = {1'b0, base_words} + {8'd0, s7_first};
  assign after_words = sum_words[8] ? 8'd255 : sum_words[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_words <= 8'd0;
      last_tick <= 16'd0;
    end else if (s7_valid) begin
      last_tick <= s7_tick;
      tick_words <= s7_end ? 8'd0 : after_words;
    end
  end

  // bundle of one unit: close marker, candidates, end marker
  logic [BUNDLE_BITS-1:0] in_bundle;
  logic [ITEMS-1:0]       in_pending;

  // a closed tick's words go with the bundle, and the new tick then holds this one word.
  // Item 0 of a fresh start is silent: it leaves no word and only clears the candidate count.
  assign in_bundle[15:0] = s7_tick;
  assign in_bundle[31:16] = last_tick;
  assign in_bundle[32] = s7_plane_v & ~s7_pair_valid;
  assign in_bundle[40:33] = s7_pair_valid ? s7_pair_channel : s7_index;
  assign in_bundle[45:41] = s7_peak;
  assign in_bundle[53:46] = s7_close ? tick_words : after_words;
  assign in_bundle[54] = s7_close;
  assign in_pending[0] = s7_valid & (s7_close | s7_fresh);
  assign in_pending[ITEMS-1] = s7_valid & s7_end;

  // the candidate of a collection hit takes the place of lane 0, which has no segment then
  for (genvar k = 0; k < LANE_COUNT; k++) begin : g_lane
    localparam int AT = LANE_BASE + LANE_BITS * k;
    logic [1:0] slot;
    logic       pair;

    if (k == 0) begin : g_pair
      assign pair = s7_pair_valid;
    end else begin : g_segment
      assign pair = 1'b0;
    end

    assign slot = s7_lane_slot[k];
    assign in_bundle[AT+1:AT] = pair ? 2'd0 : slot;
    assign in_bundle[AT+2] = pair ? s7_pair_face : s7_lane_face[k];
    assign in_bundle[AT+9:AT+3] = pair ? s7_pair_first : s7_lane_first[k];
    assign in_bundle[AT+25:AT+10] = pair ? s7_pair_mask : s7_lane_mask[k];
    assign in_bundle[AT+26] = pair ? s7_pair_more : s7_lane_more[k];
    assign in_bundle[AT+27] = pair ? s7_pair_assist : s7_lane_assist[k];
    assign in_bundle[AT+32:AT+28] = pair ? 5'd0 : s7_votes[5*slot+:5];
    assign in_pending[k+1] = s7_valid & (s7_lane_valid[k] | pair);
  end

  // bundle queue
  logic [BUNDLE_BITS-1:0]  queue_bundle [DEPTH];
  logic [ITEMS-1:0]        queue_pending [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   queue_count;
  logic                    queue_empty;

  assign queue_empty = (queue_count == '0);

  // the output flop takes the lowest pending item of the head, or of the new bundle when the queue is empty
  logic [BUNDLE_BITS-1:0] source_bundle;
  logic [ITEMS-1:0]       source_pending;
  logic [ITEMS-1:0]       source_item;
  logic [ITEMS-1:0]       source_rest;
  logic                   load_out;
  logic                   from_queue;
  logic                   from_input;
  logic                   pop;
  logic                   silent;
  logic                   write;
  logic [ITEMS-1:0]       write_pending;

  assign source_bundle = queue_empty ? in_bundle : queue_bundle[read_pointer];
  assign source_pending = queue_empty ? in_pending : queue_pending[read_pointer];
  assign source_item = source_pending & (~source_pending + 1'b1);
  assign source_rest = source_pending & ~source_item;
  assign load_out = ~cand_valid | cand_ready;
  assign from_queue = load_out & ~queue_empty;
  assign from_input = load_out & queue_empty & (|in_pending);
  assign silent = source_item[0] & ~source_bundle[54];
  assign pop = from_queue & (source_rest == '0);
  assign write = from_input ? (source_rest != '0) : (|in_pending);
  assign write_pending = from_input ? source_rest : in_pending;

  logic [63:0] item_word;
  logic [7:0]  out_candidates;
  logic [7:0]  marker_words;
  logic [8:0]  counted;

  // the end marker of a bundle that also closed a tick counts only its own word
  assign marker_words = (source_item[ITEMS-1] & source_bundle[54]) ? 8'd1 : source_bundle[53:46];
  assign counted = {1'b0, out_candidates} + 9'd1;

  always_comb begin
    item_word = 64'd0;
    if (source_item[0] & source_bundle[54]) begin
      item_word = {1'b1, source_bundle[31:16], out_candidates, marker_words, 31'd0};
    end
    if (source_item[ITEMS-1]) begin
      item_word = {1'b1, source_bundle[15:0], out_candidates, marker_words, 31'd0};
    end
    for (int k = 0; k < LANE_COUNT; k++) begin
      if (source_item[k+1]) begin
        item_word = {1'b0,
                     source_bundle[15:0],
                     source_bundle[32],
                     source_bundle[40:33],
                     source_bundle[LANE_BASE+LANE_BITS*k+:2],
                     source_bundle[LANE_BASE+LANE_BITS*k+2],
                     source_bundle[LANE_BASE+LANE_BITS*k+3+:7],
                     source_bundle[LANE_BASE+LANE_BITS*k+10+:16],
                     source_bundle[LANE_BASE+LANE_BITS*k+27],
                     source_bundle[LANE_BASE+LANE_BITS*k+28+:5],
                     source_bundle[LANE_BASE+LANE_BITS*k+26],
                     source_bundle[45:41]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_candidates <= 8'd0;
    end else if (from_queue | from_input) begin
      if (source_item[0] | source_item[ITEMS-1]) begin
        out_candidates <= 8'd0;
      end else if (!counted[8]) begin
        out_candidates <= counted[7:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (load_out) begin
      cand_valid <= (from_queue | from_input) & ~silent;
    end
  end

  // a gate keeps the pin's ready off the data enables
  logic out_clk;

  trg_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (from_queue | from_input),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    cand_data <= item_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(write) - COUNT_BITS'(pop);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = write & (write_pointer == POINTER_BITS'(e));

    trg_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [BUNDLE_BITS-1:0] bundle;

    always_ff @(posedge entry_clk) begin
      bundle <= in_bundle;
    end

    assign queue_bundle[e] = bundle;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_pending[e] <= '0;
      end else if (entry_write) begin
        queue_pending[e] <= write_pending;
      end else if (from_queue & (read_pointer == POINTER_BITS'(e))) begin
        queue_pending[e] <= source_rest;
      end
    end
  end

  // room for the output of every unit in flight
  logic [COUNT_BITS:0] reserved;
  logic [COUNT_BITS:0] committed;

  assign committed = reserved + {1'b0, queue_count};
  assign allow = (committed < (COUNT_BITS+1)'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved
                + {{COUNT_BITS{1'b0}}, reserve}
                - {{COUNT_BITS{1'b0}}, refine6}
                - {{COUNT_BITS{1'b0}}, s7_may_output & s7_valid};
    end
  end

endmodule
