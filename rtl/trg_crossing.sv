module trg_crossing (
  input  logic [199:0] fire_rotated,
  input  logic [199:0] dead_rotated,
  input  logic [239:0] collection_fire,
  input  logic [239:0] collection_dead,
  output logic [119:0] accepted [2],
  output logic [119:0] assisted [2]
);

  // the back face sits half a wrap further on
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
      assign accepted[f][c] = (collection_fires & (other_fires | other_is_dead)) | (collection_is_dead & other_fires);
      assign assisted[f][c] = accepted[f][c] & ~(collection_fires & other_fires);
    end
  end

endmodule
