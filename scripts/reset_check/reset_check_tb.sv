`timescale 1ns / 1ps

module reset_check_tb;

  localparam int UNKNOWN_CYCLES = 4;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 600;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #3.333 clk = ~clk;

`ifdef BLOCK
  logic        pclk = 1'b0;
  logic        presetn = 1'bx;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;
  logic [47:0] hit0_data = 'x;
  logic [47:0] hit1_data = 'x;
  logic [47:0] hit2_data = 'x;
  logic [47:0] hit3_data = 'x;
  logic        hit0_valid = 1'b0;
  logic        hit1_valid = 1'b0;
  logic        hit2_valid = 1'b0;
  logic        hit3_valid = 1'b0;
  logic        hit0_ready;
  logic        hit1_ready;
  logic        hit2_ready;
  logic        hit3_ready;
  logic [31:0] tp_data;
  logic        tp_valid;
  logic        tp_ready = 1'b1;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_last;
  logic        rec_ready = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'bx;
  logic [15:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  always #10 pclk = ~pclk;

  trg_top dut (.*);

  localparam int WIDTH = 9;
  localparam string NAMES = "hit0_ready hit1_ready hit2_ready hit3_ready tp_valid rec_valid rec_last apb_pready apb_pslverr";
  wire [WIDTH-1:0] controls = {hit0_ready, hit1_ready, hit2_ready, hit3_ready, tp_valid, rec_valid, rec_last, apb_pready,
                               apb_pslverr};
  // ready and valid outputs, low while their logic is in reset
  localparam logic [WIDTH-1:0] HANDSHAKES = 9'b111111110;
`else
  logic [3:0]  scan_in = 'x;
  logic [3:0]  scan_out;
  logic [47:0] hit_data = 'x;
  logic        hit_valid = 1'b0;
  logic        hit_ready;
  logic [63:0] cand_data;
  logic        cand_valid;
  logic        cand_ready = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'bx;
  logic [10:0] cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  trg_matcher dut (.*);

  localparam int WIDTH = 3;
  localparam string NAMES = "hit_ready cand_valid cfg_ack";
  wire [WIDTH-1:0] controls = {hit_ready, cand_valid, cfg_ack};
  localparam logic [WIDTH-1:0] HANDSHAKES = 3'b111;
`endif

  int errors = 0;

  task automatic check(string phase, int cycle, bit in_reset);
    if ($isunknown(controls)) begin
      if (errors < 20) begin
        $display("reset check: %s cycle %0d: unknown control output, %s = %b", phase, cycle, NAMES, controls);
      end
      errors++;
    end else if (in_reset && (controls & HANDSHAKES) != 0) begin
      if (errors < 20) begin
        $display("reset check: %s cycle %0d: ready or valid high in reset, %s = %b", phase, cycle, NAMES,
                 controls);
      end
      errors++;
    end
  endtask

  initial begin
    // everything unknown, clocks running
    repeat (UNKNOWN_CYCLES) @(posedge clk);

    // asynchronous assertion, checked from the first edge after it
    #1;
    rst_n = 1'b0;
`ifdef BLOCK
    presetn = 1'b0;
`endif
    #1;
    check("assertion", 0, 1'b1);
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk);
      check("reset", cycle, 1'b1);
    end

    @(negedge clk);
    rst_n = 1'b1;
`ifdef BLOCK
    presetn = 1'b1;
`endif
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk);
      check("run", cycle, 1'b0);
    end

    if (errors != 0) begin
      $fatal(1, "reset check: %0d cycles with a control output unknown or active in reset", errors);
    end
    $display("reset check: every control output known from reset on, for %0d cycles after release", RUN_CYCLES);
    $finish;
  end

endmodule
