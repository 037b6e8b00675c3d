module trg_face_rotator (
  input  logic [199:0] plane_bits,
  input  logic [7:0]   amount,
  output logic [199:0] rotated
);

  // rotated[p] = plane_bits[(p + amount) mod 200], one level per amount bit
  logic [199:0] level [9];

  assign level[0] = plane_bits;

  for (genvar k = 0; k < 8; k++) begin : g_level
    for (genvar p = 0; p < 200; p++) begin : g_bit
      assign level[k+1][p] = amount[k] ? level[k][(p + (1 << k)) % 200] : level[k][p];
    end
  end

  assign rotated = level[8];

endmodule
