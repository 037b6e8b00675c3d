module trg_records (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       record_valid,
  input  logic [1:0][63:0] record_data,

  input  logic             dump_start,
  output logic             dump_running,
  output logic [9:0]       stored,
  output logic [15:0]      missed,

  output logic [1:0]       sram_enable,
  output logic [1:0]       sram_write,
  output logic [1:0][7:0]  sram_addr,
  output logic [1:0][63:0] sram_wdata,
  input  logic [1:0][63:0] sram_rdata,

  output logic [63:0]      rec_data,
  output logic             rec_valid,
  output logic             rec_last,
  input  logic             rec_ready
);

  logic [8:0] write_index;
  logic [1:0] arrivals;
  logic       loading;

  assign arrivals = 2'(record_valid[0]) + 2'(record_valid[1]);

  // even records in bank 0, odd records in bank 1
  logic [1:0]       store;
  logic [1:0][7:0]  store_addr;
  logic [1:0][63:0] store_data;

  always_comb begin
    if (write_index[0]) begin
      store = {record_valid[0], record_valid[1]};
      store_addr[0] = write_index[8:1] + 1'b1;
      store_addr[1] = write_index[8:1];
      store_data[0] = record_data[1];
      store_data[1] = record_data[0];
    end else begin
      store = record_valid;
      store_addr[0] = write_index[8:1];
      store_addr[1] = write_index[8:1];
      store_data[0] = record_data[0];
      store_data[1] = record_data[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      stored <= '0;
      missed <= '0;
    end else if (!dump_running) begin
      write_index <= write_index + 9'(arrivals);
      if ((stored + 10'(arrivals)) > 10'd512) begin
        stored <= 10'd512;
      end else begin
        stored <= stored + 10'(arrivals);
      end
    end else if ((17'(missed) + 17'(arrivals)) > 17'hffff) begin
      missed <= 16'hffff;
    end else begin
      missed <= missed + 16'(arrivals);
    end
  end

  // dump reads, oldest first
  logic [9:0]  remaining;
  logic [8:0]  read_index;
  logic        read_now;
  logic        read_issued;
  logic        read_bank;
  logic        read_last;
  logic        capture_valid;
  logic        capture_bank;
  logic        capture_last;
  logic [1:0][63:0] capture_data;
  logic [2:0]  fifo_count;
  logic        fifo_pop;
  logic [64:0] fifo_head;
  logic        fifo_head_valid;
  logic [2:0]  reserved;

  assign reserved = fifo_count + 3'(read_issued) + 3'(capture_valid);
  assign read_now = dump_running & ~loading & (remaining != 10'd0) & (reserved < 3'd5);
  assign fifo_pop = fifo_head_valid & rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_running <= 1'b0;
      loading <= 1'b0;
      remaining <= '0;
      read_index <= '0;
    end else if (!dump_running) begin
      dump_running <= dump_start;
      loading <= dump_start;
    end else if (loading) begin
      loading <= 1'b0;
      remaining <= stored;
      read_index <= write_index - stored[8:0];
      dump_running <= stored != 10'd0;
    end else begin
      if (read_now) begin
        remaining <= remaining - 1'b1;
        read_index <= read_index + 1'b1;
      end
      if (fifo_pop && fifo_head[64]) begin
        dump_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_bank <= 1'b0;
      read_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_bank <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      read_issued <= read_now;
      read_bank <= read_index[0];
      read_last <= remaining == 10'd1;
      capture_valid <= read_issued;
      capture_bank <= read_bank;
      capture_last <= read_last;
    end
  end

  // sram ports
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        capture_enable;
    logic        capture_clk;
    logic [63:0] value;

    assign sram_enable[b] = dump_running ? (read_now & (read_index[0] == 1'(b))) : store[b];
    assign sram_write[b] = ~dump_running & store[b];
    assign sram_addr[b] = dump_running ? read_index[8:1] : store_addr[b];
    assign sram_wdata[b] = store_data[b];
    assign capture_enable = read_issued & (read_bank == 1'(b));

    trg_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    // sram read data goes straight into this register
    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= sram_rdata[b];
      end
    end

    assign capture_data[b] = value;
  end

  // record port
  trg_fifo #(
    .WIDTH (65),
    .DEPTH (5)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (1'b0),
    .push       (capture_valid),
    .push_data  ({capture_last, capture_data[capture_bank]}),
    .pop        (fifo_pop),
    .head_valid (fifo_head_valid),
    .head_data  (fifo_head),
    .count      (fifo_count)
  );

  assign rec_valid = fifo_head_valid;
  assign rec_data = fifo_head[63:0];
  assign rec_last = fifo_head[64];

endmodule
