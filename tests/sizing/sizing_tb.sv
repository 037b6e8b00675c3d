`timescale 1ns / 1ps

`ifndef SIZING_LANES
`define SIZING_LANES 4
`endif

module sizing_tb;

  localparam int LANES = `SIZING_LANES;
  localparam int HIT_DEPTH = 8192;
  localparam int CFG_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 8192;
  localparam int TICK_CYCLES = 75;
  localparam int IDLE_LIMIT = 20000;
  localparam real PERIOD_NS = 6.666;

  // operations of the case files, as the case generator writes them
  localparam logic [3:0] HIT_WORD = 4'd0;
  localparam logic [3:0] HIT_WAIT_CFG = 4'd1;
  localparam logic [3:0] HIT_WINDOW_START = 4'd6;
  localparam logic [3:0] HIT_WINDOW_END = 4'd7;
  localparam logic [3:0] CFG_WRITE = 4'd0;
  localparam logic [3:0] CFG_READ = 4'd1;
  localparam logic [3:0] CFG_WAIT_HITS = 4'd2;
  localparam logic [3:0] CFG_WAIT_OUT = 4'd3;
  localparam logic [3:0] CFG_WAIT_CYCLES = 4'd4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  scan_out;
  logic [47:0] hit_data = '0;
  logic        hit_valid = 1'b0;
  logic        hit_ready;
  logic [63:0] cand_data;
  logic        cand_valid;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [10:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  trg_matcher #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .hit_data   (hit_data),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready),
    .cand_data  (cand_data),
    .cand_valid (cand_valid),
    .cand_ready (1'b1),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  logic [63:0]  hit_ops [HIT_DEPTH];
  logic [127:0] cfg_ops [CFG_DEPTH];
  logic [63:0]  expected [EXPECT_DEPTH];

  int cycle = 0;
  int errors = 0;
  int hits_taken = 0;
  int out_index = 0;
  int cfg_done = 0;
  int last_progress = 0;
  bit hits_done = 1'b0;
  bit cfg_finished = 1'b0;
  bit cfg_waiting = 1'b0;
  logic [31:0] cfg_read_data;

  bit window_arm = 1'b0;
  bit window_open = 1'b0;
  int window_start_cycle;
  int window_start_hits;
  int window_last_cycle;
  int window_last_hits;
  real rate = -1.0;

  function automatic void report(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle++;
  end

  // candidate port, always ready, every word against the model
  always @(negedge clk) begin
    if (rst_n && cand_valid === 1'b1) begin
      if (out_index + 1 >= EXPECT_DEPTH || out_index >= int'(expected[0])) begin
        report($sformatf("unexpected word %h", cand_data));
      end else if (cand_data !== expected[out_index + 1]) begin
        report($sformatf("word %0d: expected %h got %h", out_index, expected[out_index + 1], cand_data));
      end
      out_index++;
      last_progress = cycle;
    end
    if (rst_n && cand_valid === 1'bx) begin
      report("cand_valid unknown");
    end
    if (cfg_ack === 1'b1) begin
      cfg_read_data = cfg_rdata;
      cfg_waiting = 1'b0;
      last_progress = cycle;
    end
  end

  task automatic present_hit(logic [47:0] word);
    hit_valid = 1'b1;
    hit_data = word;
    while (hit_ready !== 1'b1) begin
      @(negedge clk);
    end
    hits_taken++;
    last_progress = cycle;
    if (window_arm) begin
      window_arm = 1'b0;
      window_open = 1'b1;
      window_start_cycle = cycle + 1;
      window_start_hits = hits_taken;
    end
    if (window_open) begin
      window_last_cycle = cycle + 1;
      window_last_hits = hits_taken;
    end
    @(negedge clk);
  endtask

  task automatic run_hits();
    for (int i = 1; i <= int'(hit_ops[0]); i++) begin
      logic [3:0] op;
      op = hit_ops[i][63:60];
      case (op)
        HIT_WORD: begin
          hit_valid = 1'b0;
          repeat (int'(hit_ops[i][59:48])) @(negedge clk);
          present_hit(hit_ops[i][47:0]);
        end
        HIT_WAIT_CFG: begin
          hit_valid = 1'b0;
          while (cfg_done < int'(hit_ops[i][47:0])) @(negedge clk);
          @(negedge clk);
        end
        HIT_WINDOW_START: window_arm = 1'b1;
        HIT_WINDOW_END: begin
          window_open = 1'b0;
          if (window_last_cycle <= window_start_cycle) begin
            report("rate window holds no hits");
          end else begin
            rate = real'(window_last_hits - window_start_hits) * TICK_CYCLES
                   / real'(window_last_cycle - window_start_cycle);
          end
        end
        default: report($sformatf("hit operation %h not supported", hit_ops[i]));
      endcase
    end
    hit_valid = 1'b0;
    hits_done = 1'b1;
  endtask

  task automatic cfg_access(logic write, logic [10:0] addr, logic [31:0] data);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_waiting = 1'b1;
    @(negedge clk);
    cfg_req = 1'b0;
    while (cfg_waiting) @(negedge clk);
  endtask

  task automatic run_cfg();
    for (int i = 1; i <= int'(cfg_ops[0]); i++) begin
      logic [3:0]  op;
      logic [10:0] addr;
      logic [31:0] condition;
      logic [31:0] data;
      logic [31:0] mask;
      op = cfg_ops[i][127:124];
      addr = cfg_ops[i][122:112];
      condition = cfg_ops[i][111:80];
      data = cfg_ops[i][63:32];
      mask = cfg_ops[i][31:0];
      case (op)
        CFG_WRITE: cfg_access(1'b1, addr, data);
        CFG_READ: begin
          cfg_access(1'b0, addr, 32'd0);
          if ((cfg_read_data & mask) !== (data & mask)) begin
            report($sformatf("read of %h: expected %h got %h", addr, data & mask, cfg_read_data & mask));
          end
        end
        CFG_WAIT_HITS: while (hits_taken < int'(condition)) @(negedge clk);
        CFG_WAIT_OUT: while (out_index < int'(condition)) @(negedge clk);
        CFG_WAIT_CYCLES: repeat (int'(condition)) @(negedge clk);
        default: report($sformatf("configuration operation %h not supported", cfg_ops[i]));
      endcase
      cfg_done = i;
    end
    cfg_finished = 1'b1;
  endtask

  always @(negedge clk) begin
    if (cycle - last_progress > IDLE_LIMIT) begin
      report($sformatf("no progress: %0d hits taken, %0d of %0d words out", hits_taken, out_index,
                       int'(expected[0])));
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    string cases;
    if (!$value$plusargs("cases=%s", cases)) begin
      $display("ERROR no +cases folder");
      $display("BENCH FAIL");
      $finish;
    end
    for (int i = 0; i < HIT_DEPTH; i++) hit_ops[i] = '0;
    for (int i = 0; i < CFG_DEPTH; i++) cfg_ops[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++) expected[i] = '0;
    $readmemh({cases, "/hits.hex"}, hit_ops);
    $readmemh({cases, "/cfg.hex"}, cfg_ops);
    $readmemh({cases, "/expect.hex"}, expected);
    if (hit_ops[0] == 0 || expected[0] == 0 || hit_ops[0] >= HIT_DEPTH || cfg_ops[0] >= CFG_DEPTH
        || expected[0] >= EXPECT_DEPTH) begin
      $display("ERROR no usable case in %s", cases);
      $display("BENCH FAIL");
      $finish;
    end
    $display("sizing: LANES %0d, %0d hit steps, %0d configuration steps, %0d words expected", LANES,
             int'(hit_ops[0]), int'(cfg_ops[0]), int'(expected[0]));

    // the first access is sampled at the third rising edge after rst_n rises
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    last_progress = cycle;

    fork
      run_hits();
      run_cfg();
    join
    while (out_index < int'(expected[0])) @(negedge clk);
    repeat (64) @(negedge clk);

    if (rate < 0.0) begin
      report("no rate measured");
    end else begin
      $display("FIGURE hits_per_tick %.2f", rate);
    end
    $display("sizing: %0d hits taken, %0d words checked, %0d errors", hits_taken, out_index, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
