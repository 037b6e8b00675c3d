module trg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [3:0]  index,
  input  logic [11:0] wdata,
  output logic [31:0] rdata,

  output logic        ctrl_write,
  output logic [3:0]  ctrl_value,
  input  logic [3:0]  enabled,
  output logic [3:0]  window_length,
  output logic [11:0] threshold,
  output logic        dump_start,
  input  logic        dump_running,
  input  logic [9:0]  records_stored,
  input  logic [15:0] records_missed,
  input  logic [31:0] triggers,
  input  logic [15:0] discarded,
  input  logic [15:0] join_tick,
  input  logic        join_set
);

  localparam logic [3:0] CTRL = 4'h0;
  localparam logic [3:0] WINDOW = 4'h1;
  localparam logic [3:0] THRESHOLD = 4'h2;
  localparam logic [3:0] DUMP = 4'h3;
  localparam logic [3:0] RECORDS = 4'h4;
  localparam logic [3:0] RECORDS_MISSED = 4'h5;
  localparam logic [3:0] TRIGGERS = 4'h6;
  localparam logic [3:0] DISCARDED = 4'h7;
  localparam logic [3:0] JOIN = 4'h8;

  // write strobes
  assign ctrl_write = write & (index == CTRL);
  assign ctrl_value = wdata[3:0];
  assign dump_start = write & (index == DUMP) & wdata[0];

  logic settings_clk;
  logic settings_enable;

  assign settings_enable = write & ((index == WINDOW) | (index == THRESHOLD));

  trg_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_enable),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  // threshold bit 0 is held inverted, so that every register clears to zero and needs no reset edge
  logic [11:1] threshold_high;
  logic        threshold_low_inverted;

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_length <= '0;
      threshold_high <= '0;
      threshold_low_inverted <= 1'b0;
    end else if (index == WINDOW) begin
      window_length <= wdata[3:0];
    end else begin
      threshold_high <= wdata[11:1];
      threshold_low_inverted <= ~wdata[0];
    end
  end

  assign threshold = {threshold_high, ~threshold_low_inverted};

  // read data
  always_comb begin
    case (index)
      CTRL:           rdata = {28'd0, enabled};
      WINDOW:         rdata = {28'd0, window_length};
      THRESHOLD:      rdata = {20'd0, threshold};
      DUMP:           rdata = {31'd0, dump_running};
      RECORDS:        rdata = {22'd0, records_stored};
      RECORDS_MISSED: rdata = {16'd0, records_missed};
      TRIGGERS:       rdata = triggers;
      DISCARDED:      rdata = {16'd0, discarded};
      JOIN:           rdata = {15'd0, join_set, join_tick};
      default:        rdata = '0;
    endcase
  end

endmodule
