module fifo_set (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  flush,
  input  logic [2:0]  push,
  input  logic [2:0]  pop,
  input  logic [64:0] push_data,
  output logic [2:0]  head_valid,
  output logic [63:0] merger_head,
  output logic [31:0] window_head,
  output logic [64:0] records_head,
  output logic [1:0]  merger_count,
  output logic [2:0]  window_count,
  output logic [2:0]  records_count
);

  // depths and widths of the other fifos of the top
  trg_fifo #(.WIDTH (64), .DEPTH (3)) u_merger (
    .clk, .rst_n, .scan_en, .flush (flush[0]), .push (push[0]), .push_data (push_data[63:0]), .pop (pop[0]),
    .head_valid (head_valid[0]), .head_data (merger_head), .count (merger_count)
  );

  trg_fifo #(.WIDTH (32), .DEPTH (4)) u_window (
    .clk, .rst_n, .scan_en, .flush (flush[1]), .push (push[1]), .push_data (push_data[31:0]), .pop (pop[1]),
    .head_valid (head_valid[1]), .head_data (window_head), .count (window_count)
  );

  trg_fifo #(.WIDTH (65), .DEPTH (5)) u_records (
    .clk, .rst_n, .scan_en, .flush (flush[2]), .push (push[2]), .push_data (push_data), .pop (pop[2]),
    .head_valid (head_valid[2]), .head_data (records_head), .count (records_count)
  );

endmodule
