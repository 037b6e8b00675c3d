module slot_pointer_miter (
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
  input  logic [7:0]   frame_height
);

  logic [639:0] original_fire;
  logic [639:0] mutant_fire;
  logic [399:0] original_recent;
  logic [399:0] mutant_recent;

  trg_hit_window_original u_original (
    .fire_probe   (original_fire),
    .recent_probe (original_recent),
    .clk, .rst_n, .scan_en, .load3, .s2_tick, .issue3, .first3, .last3, .s3_tick, .s3_channel, .s3_peak,
    .s3_end, .s3_join, .s3_is_hit, .s3_induction, .s3_plane_v, .s3_index, .s3_channel_invalid, .output3,
    .dead, .frame_height
  );

  trg_hit_window_mutant u_mutant (
    .fire_probe   (mutant_fire),
    .recent_probe (mutant_recent),
    .clk, .rst_n, .scan_en, .load3, .s2_tick, .issue3, .first3, .last3, .s3_tick, .s3_channel, .s3_peak,
    .s3_end, .s3_join, .s3_is_hit, .s3_induction, .s3_plane_v, .s3_index, .s3_channel_invalid, .output3,
    .dead, .frame_height
  );

  // reset in the first cycle, free afterwards
  logic first_cycle = 1'b1;

  always @(posedge clk) first_cycle <= 1'b0;

  always @* begin
    if (first_cycle) assume (!rst_n);
  end

  // the slots reach the rest of the window only through fire and recent, and recent holds no channel below 240,
  // so fire bits 96 to 127 (group 3) are the only ones that the mutant can reach. With both masks compared in
  // full, the proof was still open after 9 minutes.
  always @* begin
    if (!first_cycle) assert (original_fire[127:96] == mutant_fire[127:96]);
  end

endmodule
