module trg_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         s4_valid,
  input  logic [1:0]   s4_slot,
  input  logic         s4_face,
  input  logic [6:0]   s4_first,
  input  logic [6:0]   s4_last,
  input  logic [119:0] face_accepted [2],
  input  logic [119:0] face_assisted [2],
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

  // the span bounds go into p5 as group numbers and offset thermometers,
  // which keeps the compare against every wire out of p5
  logic [14:0] from_offset;
  logic [15:1] to_offset;

  for (genvar j = 0; j < 15; j++) begin : g_offset
    assign from_offset[j] = (s4_first[3:0] <= 4'(j));
    assign to_offset[j+1] = (s4_last[3:0] >= 4'(j + 1));
  end

  // p5 segment
  logic        s5_valid;
  logic [1:0]  s5_slot;
  logic        s5_face;
  logic [2:0]  s5_first_group;
  logic [2:0]  s5_last_group;
  logic [14:0] s5_from_offset;
  logic [15:1] s5_to_offset;
  logic        s5_clk;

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
    s5_first_group <= s4_first[6:4];
    s5_last_group <= s4_last[6:4];
    s5_from_offset <= from_offset;
    s5_to_offset <= to_offset;
  end

  // span of the segment
  logic [119:0] s5_span;

  for (genvar g = 0; g < 8; g++) begin : g_span_group
    logic after_first;
    logic at_first;
    logic before_last;
    logic at_last;

    if (g == 0) begin : g_first_group
      assign after_first = 1'b0;
    end else begin : g_later_group
      assign after_first = (s5_first_group < 3'(g));
    end

    if (g == 7) begin : g_last_group
      assign before_last = 1'b0;
    end else begin : g_earlier_group
      assign before_last = (s5_last_group > 3'(g));
    end

    assign at_first = (s5_first_group == 3'(g));
    assign at_last = (s5_last_group == 3'(g));

    for (genvar j = 0; j < 16 && 16 * g + j < 120; j++) begin : g_wire
      logic from_here;
      logic to_here;

      if (j == 15) begin : g_top
        assign from_here = 1'b1;
      end else begin : g_below_top
        assign from_here = s5_from_offset[j];
      end

      if (j == 0) begin : g_bottom
        assign to_here = 1'b1;
      end else begin : g_above_bottom
        assign to_here = s5_to_offset[j];
      end

      assign s5_span[16*g+j] = (after_first | (at_first & from_here)) & (before_last | (at_last & to_here));
    end
  end

  // accept per wire of the span
  logic [119:0] accepted;
  logic [119:0] assisted;

  assign accepted = s5_span & (s5_face ? face_accepted[1] : face_accepted[0]);
  assign assisted = s5_span & (s5_face ? face_assisted[1] : face_assisted[0]);

  // lowest and highest accepted wire
  logic [127:0] padded;
  logic [7:0]   group_any;
  logic [3:0]   group_low [8];
  logic [3:0]   group_high [8];
  logic [2:0]   low_group;
  logic [2:0]   high_group;

  assign padded = {8'd0, accepted};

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

  // sixteen wires from the first accepted one lie in the two groups from its group on
  logic [143:0] extended;
  logic [31:0]  window;

  assign extended = {16'd0, padded};

  always_comb begin
    window = 32'd0;
    for (int g = 0; g < 8; g++) begin
      if (low_group == 3'(g)) begin
        window = extended[16*g+:32];
      end
    end
  end

  // p6 register
  logic [31:0] s6_window;
  logic [3:0]  s6_offset;
  logic [6:0]  s6_first;
  logic [6:0]  s6_highest;
  logic        s6_face;
  logic        s6_assist;
  logic        s6_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_gave <= 1'b0;
    end else begin
      s6_gave <= s5_valid & (|group_any);
    end
  end

  trg_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_window <= window;
    s6_offset <= group_low[low_group];
    s6_first <= {low_group, group_low[low_group]};
    s6_highest <= {high_group, group_high[high_group]};
    s6_slot <= s5_slot;
    s6_face <= s5_face;
    s6_assist <= |assisted;
  end

  // mask from the lowest accepted wire
  logic [15:0] mask;
  logic [7:0]  span_end;

  assign mask = 16'(s6_window >> s6_offset);
  assign span_end = {1'b0, s6_first} + 8'd16;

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
    s7_first <= s6_first;
    s7_mask <= mask;
    s7_more <= ({1'b0, s6_highest} >= span_end);
    s7_assist <= s6_assist;
  end

endmodule
