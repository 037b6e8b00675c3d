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

  // equal start of every register and latch that reaches fire and recent
  logic start;

  initial_step u_start (.active(start));

  logic same_control;
  logic [2:0][19:0] same_bits;
  logic [2:0][19:0] same_gate;

  assign same_control = u_original.started == u_mutant.started
                      && u_original.had_last == u_mutant.had_last
                      && u_original.tick_now == u_mutant.tick_now
                      && u_original.pointer == u_mutant.pointer
                      && u_original.same_tick == u_mutant.same_tick
                      && u_original.behind == u_mutant.behind
                      && u_original.step == u_mutant.step
                      && u_original.s4_set == u_mutant.s4_set
                      && u_original.s4_pointer == u_mutant.s4_pointer
                      && u_original.s4_channel == u_mutant.s4_channel
                      && u_original.u_s4_gate.u_gate.enable == u_mutant.u_s4_gate.u_gate.enable;

  for (genvar k = 0; k < 3; k++) begin : g_slot
    for (genvar g = 0; g < 20; g++) begin : g_group
      assign same_bits[k][g] = u_original.g_slot[k].g_group[g].bits == u_mutant.g_slot[k].g_group[g].bits;
      assign same_gate[k][g] = u_original.g_slot[k].g_group[g].u_gate.u_gate.enable
                            == u_mutant.g_slot[k].g_group[g].u_gate.u_gate.enable;
    end
  end

  always @* begin
    if (start) begin
      assume (same_control);
      assume (&same_bits);
      assume (&same_gate);
    end
  end

  // reset in the first cycle, free afterwards
  logic first_cycle = 1'b1;

  always @(posedge clk) first_cycle <= 1'b0;

  always @* begin
    if (first_cycle) assume (!rst_n);
  end

`ifdef INVARIANTS
  // invariants of the induction
  logic [31:0] original_group [3];
  logic [31:0] mutant_group [3];
  logic [31:0] extra;
  logic [31:0] younger;

  for (genvar k = 0; k < 3; k++) begin : g_group_3
    assign original_group[k] = u_original.g_slot[k].g_group[3].bits;
    assign mutant_group[k] = u_mutant.g_slot[k].g_group[3].bits;
  end

  // a hit that only the mutant holds in slot 2 is held by the original in a slot written after slot 2,
  // and a roll never clears that slot before slot 2
  assign extra = mutant_group[2] & ~original_group[2];

  always_comb begin
    case (u_original.pointer)
      2'd0: younger = original_group[0];
      2'd1: younger = original_group[0] | original_group[1];
      default: younger = 32'd0;
    endcase
  end

  always @* begin
    assert (same_control);
    assert (same_bits[0] == '1 && same_bits[1] == '1 && same_bits[2][19:4] == '1 && same_bits[2][2:0] == '1);
    assert (same_gate[0] == '1 && same_gate[1] == '1 && same_gate[2][19:4] == '1 && same_gate[2][2:0] == '1);
    assert (u_original.pointer != 2'd3);
    assert (!u_original.s4_set || u_original.s4_pointer == u_original.pointer);
    assert ((original_group[2] & ~mutant_group[2]) == 32'd0);
    assert ((extra & ~younger) == 32'd0);
  end
`endif

  // the slots reach the rest of the window only through fire and recent
  always @* begin
    assert (original_fire == mutant_fire);
    assert (original_recent == mutant_recent);
  end

endmodule
