module trg_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         s4_valid,
  input  logic [1:0]   s4_slot,
  input  logic         s4_face,
  input  logic [6:0]   s4_first,
  input  logic [6:0]   s4_last,
  input  logic [199:0] fire_rotated,
  input  logic [199:0] dead_rotated,
  input  logic [239:0] collection_fire,
  input  logic [239:0] collection_dead,
  output logic         s6_gave,
  output logic [1:0]   s6_slot,
  output logic         s7_valid,
  output logic [1:0]   s7_slot,
  output logic         s7_face,
  output logic [6:0]   s7_first,
  output logic [15:0]  s7_mask,
  output logic         s7_more,
  output logic         s7_assist
);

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

  // p5 segment
  logic       s5_valid;
  logic [1:0] s5_slot;
  logic       s5_face;
  logic [6:0] s5_first;
  logic [6:0] s5_last;
  logic       s5_clk;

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
    s5_slot <= s4_slot;
    s5_face <= s4_face;
    s5_first <= s4_first;
    s5_last <= s4_last;
  end

  // accept per wire of the span
  logic [119:0] accepted;
  logic [119:0] assisted;

  for (genvar c = 0; c < 120; c++) begin : g_wire
    localparam int PREDICTED = (10 * c + 3) / 6;
    localparam int BACK = (PREDICTED + 100) % 200;

    logic other_fires;
    logic other_dead;
    logic collection_fires;
    logic collection_is_dead;
    logic in_span;

    assign other_fires = s5_face ? fire_rotated[BACK] : fire_rotated[PREDICTED];
    assign other_dead = s5_face ? dead_rotated[BACK] : dead_rotated[PREDICTED];
    assign collection_fires = s5_face ? collection_fire[120+c] : collection_fire[c];
    assign collection_is_dead = s5_face ? collection_dead[120+c] : collection_dead[c];
    if (c == 0) begin : g_start
      assign in_span = s5_valid & (s5_first == 7'd0);
    end else begin : g_inside
      assign in_span = s5_valid & (s5_first <= 7'(c)) & (7'(c) <= s5_last);
    end
    assign accepted[c] = in_span & ((collection_fires & (other_fires | other_dead)) | (collection_is_dead & other_fires));
    assign assisted[c] = accepted[c] & ~(collection_fires & other_fires);
  end

  // p6 register
  logic [119:0] s6_accepted;
  logic         s6_face;
  logic         s6_assist;
  logic         s6_valid;
  logic         s6_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  trg_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_accepted <= accepted;
    s6_slot <= s5_slot;
    s6_face <= s5_face;
    s6_assist <= |assisted;
  end

  // lowest accepted wire and the mask from there
  logic [143:0] padded;
  logic [7:0]   group_any;
  logic [3:0]   group_low [8];
  logic [3:0]   group_high [8];
  logic [2:0]   low_group;
  logic [2:0]   high_group;
  logic [6:0]   first;
  logic [6:0]   highest;
  logic [31:0]  window;
  logic [15:0]  shifted;
  logic [7:0]   span_end;

  assign padded = {24'd0, s6_accepted};
  assign s6_gave = s6_valid & (|group_any);

  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_any[g] = |padded[16*g+15:16*g];
    assign group_low[g] = lowest_set(padded[16*g+15:16*g]);
    assign group_high[g] = highest_set(padded[16*g+15:16*g]);
  end

  always_comb begin
    low_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        low_group = 3'(g);
      end
    end
  end

  always_comb begin
    high_group = 3'd0;
    for (int g = 0; g < 8; g++) begin
      if (group_any[g]) begin
        high_group = 3'(g);
      end
    end
  end

  always_comb begin
    window = 32'd0;
    for (int g = 0; g < 8; g++) begin
      if (low_group == 3'(g)) begin
        window = padded[16*g+:32];
      end
    end
  end

  assign first = {low_group, group_low[low_group]};
  assign highest = {high_group, group_high[high_group]};
  assign shifted = 16'(window >> group_low[low_group]);
  assign span_end = {1'b0, first} + 8'd16;

  // p7 register
  logic s7_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_gave;
    end
  end

  trg_clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (s6_gave),
    .test_enable (scan_en),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_slot <= s6_slot;
    s7_face <= s6_face;
    s7_first <= first;
    s7_mask <= shifted;
    s7_more <= ({1'b0, highest} >= span_end);
    s7_assist <= s6_assist;
  end

endmodule
