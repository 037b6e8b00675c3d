`timescale 1ns / 1ps

module trg_matcher_tb;

  localparam int HIT_DEPTH = 8192;
  localparam int CFG_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 8192;
  localparam int LATENCY_LIMIT = 12;
  localparam int TICK_CYCLES = 75;
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_LIMIT = 280;
  localparam int IDLE_LIMIT = 20000;
  localparam int RUN_LIMIT = 400000;
  localparam int MAX_REPORTS = 20;

  // hit stream operations
  localparam logic [3:0] HIT_WORD = 4'd0;
  localparam logic [3:0] HIT_WAIT_CFG = 4'd1;
  localparam logic [3:0] HIT_WAIT_OUT = 4'd2;
  localparam logic [3:0] HIT_LATENCY = 4'd3;
  localparam logic [3:0] HIT_READY_MODE = 4'd4;
  localparam logic [3:0] HIT_WAIT_CYCLES = 4'd5;
  localparam logic [3:0] HIT_WINDOW_START = 4'd6;
  localparam logic [3:0] HIT_WINDOW_END = 4'd7;
  localparam logic [3:0] HIT_RESET = 4'd8;
  localparam logic [3:0] HIT_REPEAT = 4'd9;

  // configuration stream operations
  localparam logic [3:0] CFG_WRITE = 4'd0;
  localparam logic [3:0] CFG_READ = 4'd1;
  localparam logic [3:0] CFG_WAIT_HITS = 4'd2;
  localparam logic [3:0] CFG_WAIT_OUT = 4'd3;
  localparam logic [3:0] CFG_WAIT_CYCLES = 4'd4;
  localparam logic [3:0] CFG_WAIT_RESET = 4'd5;
  localparam logic [3:0] CFG_POLL = 4'd6;
  localparam logic [3:0] CFG_READ_STATUS_EARLY = 4'd7;
  localparam logic [3:0] CFG_RESET_AT_ACK = 4'd8;

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [47:0] hit_data;
  logic        hit_valid;
  logic        hit_ready;
  logic [63:0] cand_data;
  logic        cand_valid;
  logic        cand_ready;
  logic        cfg_req;
  logic        cfg_write;
  logic [10:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  trg_matcher dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .hit_data   (hit_data),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready),
    .cand_data  (cand_data),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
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
  int hit_count;
  int cfg_count;
  int expect_count;

  real   period_ns;
  string test_name;
  string case_dir;

  // shared progress
  int  cycle;
  int  errors;
  int  hits_taken;
  int  out_index;
  int  out_limit;
  int  cfg_done;
  int  last_progress;
  bit  checking;
  bit  in_reset;
  int  reset_start_cycle;
  int  reset_release_cycle;
  bit  released;
  int  resets;
  bit  streams_start = 1'b0;
  bit  hits_done;
  bit  cfg_all_done;

  // candidate port
  int          ready_mode;
  int          stall_left;
  bit          held_valid;
  logic [63:0] held_data;

  // configuration port
  bit          cfg_outstanding;
  int          cfg_request_cycle;
  logic [31:0] cfg_read_data;
  int          cfg_ack_cycle;

  // latency
  bit latency_armed;
  bit latency_active;
  int latency_take;
  int latency_first_index;
  int latency_count;
  int latency_first_seen;
  int latency_worst;
  int latency_first_worst;
  int latency_checked;
  int latency_requested;

  // throughput
  bit window_arm;
  bit window_open;
  int window_start_cycle;
  int window_start_hits;
  int window_last_cycle;
  int window_last_hits;

  function automatic void report(string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic string describe(logic [63:0] word);
    if (word[63]) begin
      return $sformatf("marker tick %0d candidates %0d words %0d low %h",
                       word[62:47], word[46:39], word[38:31], word[30:0]);
    end
    return $sformatf("cand tick %0d plane %0d ch %0d slot %0d face %0d first %0d mask %h assist %0d vote %0d more %0d peak %0d",
                     word[62:47], word[46], word[45:38], word[37:36], word[35], word[34:28], word[27:12],
                     word[11], word[10:6], word[5], word[4:0]);
  endfunction

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.666;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // candidate port and configuration acknowledge, judged between edges
  always @(negedge clk) begin
    logic next_ready;

    if (in_reset && cycle - reset_start_cycle >= 1) begin
      if (hit_ready !== 1'b0) begin
        report("hit_ready not low during reset");
      end
      if (cand_valid !== 1'b0) begin
        report("cand_valid not low during reset");
      end
      if (cfg_ack !== 1'b0) begin
        report("cfg_ack not low during reset");
      end
    end

    if (checking && released && cycle - reset_release_cycle < CLEAR_CYCLES && hit_ready !== 1'b0) begin
      report($sformatf("hit_ready high %0d cycles after reset, before the vote tables can be cleared",
                       cycle - reset_release_cycle));
    end
    if (checking && released && cycle - reset_release_cycle == READY_LIMIT && hit_ready !== 1'b1) begin
      report($sformatf("hit_ready still low %0d cycles after reset", READY_LIMIT));
    end

    next_ready = 1'b1;
    case (ready_mode)
      1: next_ready = $urandom_range(1, 0) == 1;
      2: begin
        if (stall_left > 0) begin
          next_ready = 1'b0;
          stall_left--;
        end else if ($urandom_range(63, 0) == 0) begin
          stall_left = $urandom_range(300, 20);
          next_ready = 1'b0;
        end else begin
          next_ready = $urandom_range(7, 0) != 0;
        end
      end
      3: next_ready = $urandom_range(7, 0) == 0;
      default: next_ready = 1'b1;
    endcase

    if (checking) begin
      if (held_valid && (cand_valid !== 1'b1 || cand_data !== held_data)) begin
        report("candidate word withdrawn or changed before it was taken");
      end
      if (cand_valid === 1'bx) begin
        report("cand_valid unknown");
      end

      if (cand_valid === 1'b1 && latency_active) begin
        if (out_index == latency_first_index && latency_first_seen < 0) begin
          latency_first_seen = cycle;
        end
        if (out_index == latency_first_index + latency_count - 1) begin
          int latency;
          int first_latency;
          latency = cycle - latency_take;
          first_latency = latency_first_seen - latency_take;
          if (latency > latency_worst) begin
            latency_worst = latency;
          end
          if (first_latency > latency_first_worst) begin
            latency_first_worst = first_latency;
          end
          if (latency > LATENCY_LIMIT) begin
            report($sformatf("candidate %0d of a hit appeared %0d cycles after the hit was taken, limit %0d",
                             latency_count, latency, LATENCY_LIMIT));
          end
          if (cycle - latency_first_seen != latency_count - 1) begin
            report($sformatf("last candidate of a hit left %0d cycles after its first, expected %0d",
                             cycle - latency_first_seen, latency_count - 1));
          end
          latency_checked++;
          latency_active = 1'b0;
        end
      end

      if (cand_valid === 1'b1 && next_ready) begin
        if (out_index >= out_limit) begin
          report($sformatf("unexpected word %h (%s)", cand_data, describe(cand_data)));
        end else if (cand_data !== expected[out_index + 1]) begin
          report($sformatf("word %0d: expected %h (%s) got %h (%s)", out_index,
                           expected[out_index + 1], describe(expected[out_index + 1]),
                           cand_data, describe(cand_data)));
        end
        out_index++;
        last_progress = cycle;
      end

      if (cfg_ack === 1'b1) begin
        if (!cfg_outstanding) begin
          report("cfg_ack without a request");
        end else if (cycle - cfg_request_cycle < 2) begin
          report($sformatf("cfg_ack %0d cycles after the request", cycle - cfg_request_cycle));
        end
        cfg_read_data = cfg_rdata;
        cfg_ack_cycle = cycle;
        cfg_outstanding = 1'b0;
        last_progress = cycle;
      end
    end

    held_valid = checking && cand_valid === 1'b1 && !next_ready;
    held_data = cand_data;
    cand_ready = next_ready;
  end

  // port stimulus helpers
  task automatic idle_hit();
    hit_valid = 1'b0;
    hit_data = 48'({$urandom, $urandom});
  endtask

  task automatic idle_cfg();
    cfg_req = 1'b0;
    cfg_write = $urandom_range(1, 0) == 1;
    cfg_addr = 11'($urandom);
    cfg_wdata = $urandom;
  endtask

  task automatic apply_reset(int low_cycles);
    released = 1'b0;
    #(period_ns / 4.0);
    rst_n = 1'b0;
    reset_start_cycle = cycle;
    in_reset = 1'b1;

    // the reset asserts at once, so the port flops clear before the next edge
    #(period_ns / 8.0);
    if (hit_ready !== 1'b0 || cand_valid !== 1'b0 || cfg_ack !== 1'b0) begin
      report($sformatf("outputs not cleared as the reset asserts: hit_ready %b cand_valid %b cfg_ack %b",
                       hit_ready, cand_valid, cfg_ack));
    end
    @(negedge clk);
    checking = 1'b0;
    held_valid = 1'b0;
    cfg_outstanding = 1'b0;
    latency_active = 1'b0;
    latency_armed = 1'b0;
    repeat (low_cycles) begin
      idle_hit();
      @(negedge clk);
    end
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    resets++;
    in_reset = 1'b0;
    released = 1'b1;
    checking = 1'b1;
    last_progress = cycle;
  endtask

  task automatic present_hit(logic [47:0] word);
    hit_valid = 1'b1;
    hit_data = word;
    while (hit_ready !== 1'b1) begin
      @(negedge clk);
    end
    hits_taken++;
    last_progress = cycle;
    if (latency_armed) begin
      latency_armed = 1'b0;
      latency_active = 1'b1;
      latency_take = cycle + 1;
      latency_first_seen = -1;
    end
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
    logic [47:0] last_word;
    last_word = '0;
    for (int i = 1; i <= hit_count; i++) begin
      logic [3:0]  op;
      logic [11:0] arg;
      logic [47:0] value;
      op = hit_ops[i][63:60];
      arg = hit_ops[i][59:48];
      value = hit_ops[i][47:0];
      case (op)
        HIT_WORD: begin
          repeat (int'(arg)) begin
            idle_hit();
            @(negedge clk);
          end
          present_hit(value);
          last_word = value;
        end
        HIT_REPEAT: begin
          repeat (int'(value)) begin
            present_hit(last_word);
          end
        end
        HIT_WAIT_CFG: begin
          idle_hit();
          while (cfg_done < int'(value)) begin
            @(negedge clk);
          end
          @(negedge clk);
        end
        HIT_WAIT_OUT: begin
          idle_hit();
          while (out_index < int'(value)) begin
            @(negedge clk);
          end
        end
        HIT_LATENCY: begin
          idle_hit();
          while (latency_active) begin
            @(negedge clk);
          end
          latency_requested++;
          latency_armed = 1'b1;
          latency_first_index = int'(value);
          latency_count = int'(arg);
        end
        HIT_READY_MODE: begin
          ready_mode = int'(value);
          stall_left = 0;
        end
        HIT_WAIT_CYCLES: begin
          idle_hit();
          repeat (int'(value)) begin
            @(negedge clk);
            idle_hit();
          end
        end
        HIT_WINDOW_START: begin
          window_arm = 1'b1;
        end
        HIT_WINDOW_END: begin
          real rate;
          window_open = 1'b0;
          if (window_last_cycle <= window_start_cycle) begin
            report("throughput window holds no hits");
          end else begin
            rate = real'(window_last_hits - window_start_hits) * TICK_CYCLES
                   / real'(window_last_cycle - window_start_cycle);
            $display("FIGURE hits_per_tick %.2f", rate);
            if (window_last_hits - window_start_hits < window_last_cycle - window_start_cycle) begin
              report($sformatf("sustained input %.2f hits per tick, below %0d", rate, TICK_CYCLES));
            end
          end
        end
        HIT_RESET: begin
          idle_hit();
          if (out_index > int'(value)) begin
            report("more words than expected before the reset");
          end
          apply_reset(int'(arg));
          out_index = int'(value);
        end
        default: begin
          report($sformatf("bad hit operation %h", hit_ops[i]));
        end
      endcase
    end
    idle_hit();
  endtask

  task automatic cfg_access(logic write, logic [10:0] addr, logic [31:0] data);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_outstanding = 1'b1;
    cfg_request_cycle = cycle;
    @(negedge clk);
    idle_cfg();
    while (cfg_outstanding) begin
      @(negedge clk);
      idle_cfg();
    end
    if (write && cfg_read_data !== 32'd0) begin
      report($sformatf("write of %h ended with read data %h", addr, cfg_read_data));
    end
  endtask

  task automatic run_cfg();
    for (int i = 1; i <= cfg_count; i++) begin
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
        CFG_WRITE: begin
          cfg_access(1'b1, addr, data);
        end
        CFG_READ: begin
          cfg_access(1'b0, addr, 32'd0);
          if ((cfg_read_data & mask) !== (data & mask)) begin
            report($sformatf("read of %h: expected %h got %h (mask %h)", addr, data, cfg_read_data, mask));
          end
        end
        CFG_WAIT_HITS: begin
          while (hits_taken < int'(condition)) begin
            @(negedge clk);
          end
        end
        CFG_WAIT_OUT: begin
          while (out_index < int'(condition)) begin
            @(negedge clk);
          end
        end
        CFG_WAIT_CYCLES: begin
          repeat (int'(condition)) begin
            @(negedge clk);
          end
        end
        CFG_WAIT_RESET: begin
          while (!(resets >= int'(condition) && cycle - reset_release_cycle >= 2)) begin
            @(negedge clk);
          end
        end
        CFG_POLL: begin
          int tries;
          tries = 0;
          do begin
            cfg_access(1'b0, addr, 32'd0);
            tries++;
          end while ((cfg_read_data & mask) !== (data & mask) && tries < int'(condition));
          if ((cfg_read_data & mask) !== (data & mask)) begin
            report($sformatf("register %h never read %h under mask %h", addr, data, mask));
          end
        end
        CFG_READ_STATUS_EARLY: begin
          cfg_access(1'b0, addr, 32'd0);
          if (cfg_ack_cycle - reset_release_cycle < CLEAR_CYCLES - 8 && cfg_read_data !== 32'd0) begin
            report($sformatf("STATUS read %h %0d cycles after reset, while the vote tables are being cleared",
                             cfg_read_data, cfg_ack_cycle - reset_release_cycle));
          end
          if (cfg_ack_cycle - reset_release_cycle > READY_LIMIT && cfg_read_data !== 32'd1) begin
            report($sformatf("STATUS read %h %0d cycles after reset", cfg_read_data,
                             cfg_ack_cycle - reset_release_cycle));
          end
        end
        CFG_RESET_AT_ACK: begin
          cfg_req = 1'b1;
          cfg_write = 1'b0;
          cfg_addr = addr;
          cfg_outstanding = 1'b1;
          cfg_request_cycle = cycle;
          @(negedge clk);
          idle_cfg();
          while (cfg_ack !== 1'b1) begin
            @(negedge clk);
            idle_cfg();
          end
          if (out_index > int'(data)) begin
            report("more words than expected before the reset");
          end
          apply_reset(int'(condition));
          out_index = int'(data);
        end
        default: begin
          report($sformatf("bad configuration operation %h", cfg_ops[i]));
        end
      endcase
      cfg_done = i;
    end
  endtask

  // both streams run on their own and meet through the progress counters
  initial begin
    hits_done = 1'b0;
    wait (streams_start);
    run_hits();
    hits_done = 1'b1;
  end

  initial begin
    cfg_all_done = 1'b0;
    wait (streams_start);
    run_cfg();
    cfg_all_done = 1'b1;
  end

  // watchdog
  always @(negedge clk) begin
    if (cycle > RUN_LIMIT || (checking && cycle - last_progress > IDLE_LIMIT)) begin
      report($sformatf("watchdog: no progress, %0d hits taken, %0d of %0d words out, %0d configuration steps done",
                       hits_taken, out_index, out_limit, cfg_done));
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    rst_n = 1'b1;
    cand_ready = 1'b0;
    cycle = 0;
    errors = 0;
    hits_taken = 0;
    out_index = 0;
    cfg_done = 0;
    last_progress = 0;
    checking = 1'b0;
    in_reset = 1'b0;
    released = 1'b0;
    resets = 0;
    ready_mode = 0;
    stall_left = 0;
    held_valid = 1'b0;
    cfg_outstanding = 1'b0;
    latency_armed = 1'b0;
    latency_active = 1'b0;
    latency_worst = 0;
    latency_first_worst = 0;
    latency_checked = 0;
    latency_requested = 0;
    window_arm = 1'b0;
    window_open = 1'b0;
    idle_hit();
    idle_cfg();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case_dir = {"tests/cases/trg_matcher/", test_name};
    hit_ops[0] = '0;
    cfg_ops[0] = '0;
    expected[0] = '0;
    $readmemh({case_dir, "/hits.hex"}, hit_ops);
    $readmemh({case_dir, "/cfg.hex"}, cfg_ops);
    $readmemh({case_dir, "/expect.hex"}, expected);
    hit_count = int'(hit_ops[0]);
    cfg_count = int'(cfg_ops[0]);
    expect_count = int'(expected[0]);
    out_limit = expect_count;
    if (hit_count == 0 || expect_count == 0) begin
      $display("ERROR no cases for test %s in %s", test_name, case_dir);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s: %0d hit steps, %0d configuration steps, %0d words expected",
             test_name, hit_count, cfg_count, expect_count);

    repeat (3) @(negedge clk);
    apply_reset(6);

    // the first access is sampled at the third rising edge after rst_n rises
    repeat (2) @(negedge clk);

    streams_start = 1'b1;
    wait (hits_done && cfg_all_done);

    while (out_index < expect_count) begin
      @(negedge clk);
    end
    ready_mode = 0;
    repeat (64) @(negedge clk);

    if (latency_checked != latency_requested) begin
      report($sformatf("%0d of %0d latency measurements completed", latency_checked, latency_requested));
    end
    if (latency_checked > 0) begin
      $display("FIGURE hit_to_first_candidate_cycles %0d", latency_first_worst);
      $display("FIGURE hit_to_fourth_candidate_cycles %0d", latency_worst);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d hits taken, %0d words checked, %0d latencies checked, %0d errors",
             test_name, hits_taken, out_index, latency_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
