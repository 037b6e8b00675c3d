module trg_crossing (
  input  logic [199:0] fire_rotated,
  input  logic [199:0] dead_rotated,
  input  logic [239:0] collection_fire,
  input  logic [239:0] collection_dead,
  input  logic         pairs,
  input  logic [199:0] u_fire_turned,
  input  logic [199:0] u_dead_turned,
  input  logic [7:0]   height,
  output logic [119:0] accepted [2],
  output logic [119:0] assisted [2]
);

  // wires of an induction hit; the back face sits half a wrap further on
  logic [119:0] wire_accepted [2];
  logic [119:0] wire_assisted [2];

  for (genvar f = 0; f < 2; f++) begin : g_face
    for (genvar c = 0; c < 120; c++) begin : g_wire
      localparam int PREDICTED = ((10 * c + 3) / 6 + 100 * f) % 200;

      logic other_fires;
      logic other_is_dead;
      logic collection_fires;
      logic collection_is_dead;

      assign other_fires = fire_rotated[PREDICTED];
      assign other_is_dead = dead_rotated[PREDICTED];
      assign collection_fires = collection_fire[120*f+c];
      assign collection_is_dead = collection_dead[120*f+c];
      assign wire_accepted[f][c] = (collection_fires & (other_fires | other_is_dead)) | (collection_is_dead & other_fires);
      assign wire_assisted[f][c] = wire_accepted[f][c] & ~(collection_fires & other_fires);
    end
  end

  // pairs of a collection hit in_frame the frame
  logic [239:0] pair_accepted;
  logic [239:0] pair_assisted;

  for (genvar j = 0; j < 200; j++) begin : g_pair
    logic in_frame;
    logic u_fires;
    logic v_fires;

    assign in_frame = (height > 8'(j));
    assign u_fires = u_fire_turned[j];
    assign v_fires = fire_rotated[j];
    assign pair_accepted[j] = in_frame & ((u_fires & (v_fires | dead_rotated[j])) | (u_dead_turned[j] & v_fires));
    assign pair_assisted[j] = pair_accepted[j] & ~(u_fires & v_fires);
  end

  assign pair_accepted[239:200] = 40'd0;
  assign pair_assisted[239:200] = 40'd0;

  // the pairs take the flops of the two faces, which a collection hit leaves unused
  for (genvar f = 0; f < 2; f++) begin : g_select
    assign accepted[f] = pairs ? pair_accepted[120*f+:120] : wire_accepted[f];
    assign assisted[f] = pairs ? pair_assisted[120*f+:120] : wire_assisted[f];
  end

endmodule
