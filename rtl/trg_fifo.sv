module trg_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4,
  localparam int POINTER = $clog2(DEPTH),
  localparam int COUNT = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [COUNT-1:0] count
);

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [WIDTH-1:0]   entry [2**POINTER];

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign entry_enable = push & ~flush & (write_pointer == POINTER'(i));

    trg_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= push_data;
      end
    end

    assign entry[i] = value;
  end

  // pointers never pass DEPTH - 1; the codes above it read the last entry, which defines every read
  // and keeps the read mux as small as an undefined read would
  for (genvar i = DEPTH; i < 2**POINTER; i++) begin : g_unused
    assign entry[i] = entry[DEPTH-1];
  end

  assign head_data = entry[read_pointer];

  // pointers
  function automatic logic [POINTER-1:0] next_pointer(input logic [POINTER-1:0] pointer);
    if (pointer == POINTER'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // push may come late, so it selects between counts made without it
  logic [COUNT-1:0] count_pushed;
  logic [COUNT-1:0] count_held;

  assign count_pushed = count + 1'b1 - COUNT'(pop);
  assign count_held = count - COUNT'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      count <= push ? count_pushed : count_held;
      head_valid <= push ? count_pushed != '0 : count_held != '0;
    end
  end

endmodule
