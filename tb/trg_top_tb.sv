`timescale 1ns/1ps

module trg_top_tb;

  localparam int OPS_DEPTH = 8192;
  localparam int TP_DEPTH  = 4096;

  localparam logic [7:0] OP_END           = 8'h00;
  localparam logic [7:0] OP_APB           = 8'h01;
  localparam logic [7:0] OP_APB_JOIN      = 8'h02;
  localparam logic [7:0] OP_WAIT_CLK      = 8'h03;
  localparam logic [7:0] OP_WAIT_PCLK     = 8'h04;
  localparam logic [7:0] OP_RELEASE       = 8'h05;
  localparam logic [7:0] OP_WAIT_STREAMS  = 8'h06;
  localparam logic [7:0] OP_WAIT_TP       = 8'h07;
  localparam logic [7:0] OP_ARM_DUMP      = 8'h08;
  localparam logic [7:0] OP_WAIT_DUMP     = 8'h09;
  localparam logic [7:0] OP_TP_READY      = 8'h0A;
  localparam logic [7:0] OP_REC_READY     = 8'h0B;
  localparam logic [7:0] OP_CORE_RESET    = 8'h0C;
  localparam logic [7:0] OP_APB_RESET     = 8'h0D;
  localparam logic [7:0] OP_MEASURE_START = 8'h0E;
  localparam logic [7:0] OP_MEASURE_END   = 8'h0F;
  localparam logic [7:0] OP_TP_LENIENT    = 8'h10;
  localparam logic [7:0] OP_LATENCY       = 8'h11;
  localparam logic [7:0] OP_LATENCY_SHOW  = 8'h12;
  localparam logic [7:0] OP_LATENCY_ROWS  = 8'h13;
  localparam logic [7:0] OP_CUT_READ      = 8'h14;
  localparam logic [7:0] OP_CUT_VERDICT   = 8'h15;

  localparam int APB_WRITE      = 0;
  localparam int APB_ERROR      = 1;
  localparam int APB_EITHER     = 2;
  localparam int APB_ALTERNATE  = 3;
  localparam int APB_MASKED     = 4;
  localparam int APB_ANY_DATA   = 5;
  localparam int APB_START_NOW  = 6;
  localparam int APB_BACKGROUND = 7;
  localparam int APB_ALT_FIRST  = 8;
  localparam int APB_ALT_FOLLOW = 9;
  localparam int APB_ERROR_ZERO = 10;
  localparam int APB_RETRY      = 11;

  // clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  real  clk_period = 0.0;
  real  pclk_period = 0.0;
  real  pclk_offset = 0.0;

  // block ports
  logic [47:0] hit_data [4];
  logic        hit_valid [4];
  logic        hit_ready [4];
  logic [31:0] tp_data;
  logic        tp_valid;
  logic        tp_ready;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_last;
  logic        rec_ready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  trg_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hit0_data   (hit_data[0]),
    .hit0_valid  (hit_valid[0]),
    .hit0_ready  (hit_ready[0]),
    .hit1_data   (hit_data[1]),
    .hit1_valid  (hit_valid[1]),
    .hit1_ready  (hit_ready[1]),
    .hit2_data   (hit_data[2]),
    .hit2_valid  (hit_valid[2]),
    .hit2_ready  (hit_ready[2]),
    .hit3_data   (hit_data[3]),
    .hit3_valid  (hit_valid[3]),
    .hit3_ready  (hit_ready[3]),
    .tp_data     (tp_data),
    .tp_valid    (tp_valid),
    .tp_ready    (tp_ready),
    .rec_data    (rec_data),
    .rec_valid   (rec_valid),
    .rec_last    (rec_last),
    .rec_ready   (rec_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // run files
  string        test;
  string        cases;
  logic [127:0] ops [OPS_DEPTH];
  logic [63:0]  settings [16];
  logic [63:0]  tp_expected [TP_DEPTH];
  int           tp_count;

  // stream sources
  int   released;
  int   aligned;
  int   reached [4];
  logic finished [4];
  int   to_send [4];

  for (genvar s = 0; s < 4; s++) begin : g_stream
    trg_top_stream #(.INDEX(s)) u_stream (
      .clk       (clk),
      .hit_data  (hit_data[s]),
      .hit_valid (hit_valid[s]),
      .hit_ready (hit_ready[s]),
      .released  (released),
      .aligned   (aligned),
      .reached   (reached[s]),
      .finished  (finished[s]),
      .to_send   (to_send[s])
    );
  end

  always_comb begin
    aligned = reached[0];
    for (int s = 1; s < 4; s++) begin
      if (reached[s] < aligned) begin
        aligned = reached[s];
      end
    end
  end

  // record port
  logic judge;
  logic core_in_reset;
  int   dumps_armed;
  int   dumps_done;
  int   record_failures;

  trg_top_rec_monitor u_records (
    .clk        (clk),
    .judge      (judge),
    .core_reset (core_in_reset),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .rec_last   (rec_last),
    .rec_ready  (rec_ready),
    .armed      (dumps_armed),
    .done       (dumps_done),
    .failures   (record_failures)
  );

  // failure
  int failures;
  bit verbose;

  initial begin
    verbose = $test$plusargs("verbose");
  end

  task automatic fail(input string message);
    $display("ERROR %t: %s", $time, message);
    failures++;
  endtask

  task automatic finish_run();
    if (failures == 0 && record_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", failures + record_failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (failures + record_failures != 0) begin
      finish_run();
    end
  end

  // clocks
  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 6.666;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "registers";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/trg_top";
    end
    for (int i = 0; i < 16; i++) begin
      settings[i] = '0;
    end
    $readmemh($sformatf("%0s/%0s/settings.hex", cases, test), settings);
    pclk_period = real'(settings[0]) / 1000.0;
    pclk_offset = real'(settings[1]) / 1000.0;
    if (pclk_period < 1.0) begin
      $display("ERROR: no settings for test %0s", test);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    wait (clk_period > 0.0);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    wait (pclk_period > 0.0);
    #(pclk_offset);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // cycle count and the core reset seen at the pins
  longint cycle;
  int     edges_since_release;

  initial begin
    cycle               = 0;
    edges_since_release = 0;
    judge               = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      judge               <= 1'b1;
      edges_since_release <= 0;
    end else if (edges_since_release < 1000) begin
      edges_since_release <= edges_since_release + 1;
    end
  end

  // the synchronizer holds the core two edges beyond the pin
  assign core_in_reset = !rst_n || edges_since_release < 2;

  // cycles since each port last took a word, and for how long its ready has been low
  longint idle_cycles [4];
  longint refused_cycles [4];
  longint quiet_cycles;

  initial begin
    for (int s = 0; s < 4; s++) begin
      idle_cycles[s]    = 0;
      refused_cycles[s] = 0;
    end
    quiet_cycles = 0;
  end

  always @(posedge clk) begin
    logic any_taken;
    any_taken = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (hit_valid[s] && hit_ready[s]) begin
        idle_cycles[s] = 0;
        any_taken      = 1'b1;
      end else begin
        idle_cycles[s]++;
      end
      refused_cycles[s] = hit_ready[s] === 1'b1 ? 0 : refused_cycles[s] + 1;
    end

    // cycles in which the bench holds tp_ready low do not count
    if (any_taken || (tp_valid && tp_ready)) begin
      quiet_cycles = 0;
    end else if (tp_ready) begin
      quiet_cycles++;
    end
  end

  task automatic report_streams();
    for (int s = 0; s < 4; s++) begin
      if (finished[s] || to_send[s] == 0) begin
        $display("stream %0d: nothing left to send, ready %0d", s, hit_ready[s]);
      end else begin
        $display("stream %0d: %0d words still to send, next of tick %04h, valid %0d, hit%0d_ready low for %0d cycles, last word taken %0d cycles ago",
                 s, to_send[s], hit_data[s][45:30], hit_valid[s], s, refused_cycles[s], idle_cycles[s]);
      end
    end
    $display("%0d trigger primitives taken, %0d expected in the run", tp_index, tp_count);
  endtask

  // watchdog
  initial begin
    #1;
    wait (settings[2] != 0);
    while (cycle < longint'(settings[2])) begin
      @(posedge clk);
    end
    for (int s = 0; s < 4; s++) begin
      $display("stream %0d at barrier %0d, valid %0d, ready %0d, finished %0d", s, reached[s], hit_valid[s],
               hit_ready[s], finished[s]);
    end
    $display("%0d of %0d trigger primitives, %0d of %0d dumps, operation %0d", tp_index, tp_count, dumps_done,
             dumps_armed, op_index - 1);
    fail($sformatf("watchdog after %0d cycles", cycle));
    finish_run();
  end

  // hit ports in and after reset, and no unknown on a control output once the reset has acted
  always @(posedge clk) begin
    if (judge) begin
      for (int s = 0; s < 4; s++) begin
        if ($isunknown(hit_ready[s])) begin
          fail($sformatf("hit%0d_ready unknown", s));
        end
      end
      if ($isunknown(tp_valid) || $isunknown(rec_valid) || (rec_valid && $isunknown(rec_last))) begin
        fail("tp_valid, rec_valid or rec_last unknown");
      end
      for (int s = 0; s < 4; s++) begin
        if (core_in_reset && hit_ready[s]) begin
          fail($sformatf("hit%0d_ready during core reset", s));
        end
        if (rst_n && edges_since_release == 3 && !hit_ready[s]) begin
          fail($sformatf("hit%0d_ready low at the third edge after reset", s));
        end
      end
    end
  end

  // trigger primitives
  int          tp_index;
  int          tp_received;
  logic        tp_held;
  logic [31:0] tp_held_data;
  logic        tp_fresh;
  logic        tp_lenient;

  // latency from the last word of a tick to its primitive, mode 1 for sparse ticks and 2 for crowded ones
  longint      last_word_cycle [int];
  int          latency_mode;
  int          latency_limit;
  int          latency_worst [3];
  int          latency_count [3];
  int          latency_over [3];
  int          latency_bound [3];

  // the design review's rows, mode 3 held to the limit and mode 4 outside the statement of the limits
  int          latency_row;
  int          row_mode [int];
  int          row_limit [int];
  int          row_worst [int];
  int          row_count [int];
  int          row_over [int];

  initial begin
    tp_index      = 0;
    tp_received   = 0;
    tp_held       = 1'b0;
    tp_held_data  = '0;
    tp_fresh      = 1'b1;
    tp_lenient    = 1'b0;
    latency_mode  = 0;
    latency_limit = 0;
    latency_row   = 0;
    latency_worst = '{0, 0, 0};
    latency_count = '{0, 0, 0};
    latency_over  = '{0, 0, 0};
    latency_bound = '{0, 0, 0};
    tp_count      = 0;
    for (int i = 0; i < TP_DEPTH; i++) begin
      tp_expected[i] = 64'hF000_0000_0000_0000;
    end
    #0;
    $readmemh($sformatf("%0s/%0s/primitives.hex", cases, test), tp_expected);
    while (tp_count < TP_DEPTH && tp_expected[tp_count][63:60] == 4'h0) begin
      tp_count++;
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (hit_valid[s] && hit_ready[s] && hit_data[s][47]) begin
        last_word_cycle[int'(hit_data[s][45:30])] = cycle;
      end
    end
  end

  always @(posedge clk) begin
    int     tick;
    longint latency;
    if (judge) begin
      if (core_in_reset && tp_valid) begin
        fail("tp_valid during core reset");
      end
      if (tp_held && !core_in_reset && (!tp_valid || tp_data !== tp_held_data)) begin
        fail("trigger primitive changed before it was taken");
      end
      tp_held      = tp_valid && !tp_ready && !core_in_reset;
      tp_held_data = tp_data;

      if (tp_valid && tp_fresh && latency_mode != 0) begin
        tick = int'(tp_data[31:16]);
        if (!last_word_cycle.exists(tick)) begin
          fail($sformatf("primitive of tick %0h before its last word", tick));
        end else begin
          latency = cycle - 1 - last_word_cycle[tick];
          $display("latency tick %0h %0d cycles", tick, latency);
          if (latency_mode == 1 || latency_mode == 2) begin
            latency_count[latency_mode]++;
            if (latency > latency_worst[latency_mode]) begin
              latency_worst[latency_mode] = int'(latency);
            end
            if (latency > latency_limit) begin
              latency_over[latency_mode]++;
              latency_bound[latency_mode] = latency_limit;
            end
          end else if (latency_mode == 3 || latency_mode == 4) begin
            if (!row_count.exists(latency_row)) begin
              row_count[latency_row] = 0;
              row_worst[latency_row] = 0;
              row_over[latency_row]  = 0;
            end
            row_mode[latency_row]  = latency_mode;
            row_limit[latency_row] = latency_limit;
            row_count[latency_row]++;
            if (latency > row_worst[latency_row]) begin
              row_worst[latency_row] = int'(latency);
            end
            if (latency > latency_limit) begin
              row_over[latency_row]++;
            end
          end
        end
      end
      tp_fresh = !tp_valid || tp_ready;

      if (tp_valid && tp_ready) begin
        if (tp_index >= tp_count) begin
          fail($sformatf("unexpected trigger primitive %08h", tp_data));
        end else if (tp_data !== tp_expected[tp_index][31:0]) begin
          fail($sformatf("trigger primitive %0d is %08h, expected %08h", tp_index, tp_data, tp_expected[tp_index][31:0]));
        end
        tp_index++;
        tp_received++;
      end
    end
  end

  // output stalls
  int tp_ready_mode;
  int tp_ready_percent;
  int rec_ready_mode;
  int rec_ready_percent;

  initial begin
    tp_ready          = 1'b1;
    rec_ready         = 1'b1;
    tp_ready_mode     = 1;
    rec_ready_mode    = 1;
    tp_ready_percent  = 0;
    rec_ready_percent = 0;
    forever begin
      @(negedge clk);
      tp_ready  = tp_ready_mode == 2 ? ($urandom % 100) >= tp_ready_percent : tp_ready_mode == 1;
      rec_ready = rec_ready_mode == 2 ? ($urandom % 100) >= rec_ready_percent : rec_ready_mode == 1;
    end
  end

  // throughput
  longint words_taken [4];
  longint words_offered [4];
  longint measure_taken [4];
  longint measure_offered [4];

  initial begin
    for (int s = 0; s < 4; s++) begin
      words_taken[s]   = 0;
      words_offered[s] = 0;
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (verbose && rst_n && hit_valid[s] && !hit_ready[s]) begin
        $display("%t stream %0d stalled at tick %04h channel %0d", $time, s, hit_data[s][45:30], hit_data[s][29:20]);
      end
      if (hit_valid[s]) begin
        words_offered[s] <= words_offered[s] + 1;
        if (hit_ready[s]) begin
          words_taken[s] <= words_taken[s] + 1;
        end
      end
    end
  end

  // APB master
  logic [31:0] apb_rdata;
  logic        apb_error;
  logic        apb_aborted;
  logic        apb_busy;
  int          alternate_choice;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_busy    = 1'b0;
    alternate_choice = 0;
  end

  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'($urandom);
    apb_paddr   = 16'($urandom);
    apb_pwdata  = $urandom;
  endtask

  // PREADY is high for one cycle per access
  logic pready_before;

  initial begin
    pready_before = 1'b0;
  end

  always @(posedge pclk) begin
    if (judge && presetn && pready_before && apb_pready === 1'b1) begin
      fail("apb_pready high for two cycles");
    end
    pready_before = presetn && apb_pready === 1'b1;
  end

  // an access is dropped by the APB reset wherever it stands
  int presetn_falls;

  initial begin
    presetn_falls = 0;
    forever begin
      @(negedge presetn);
      presetn_falls++;
    end
  end

  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic start_now, input logic keep_select = 1'b0);
    int waited;
    int falls;
    apb_busy    = 1'b1;
    apb_aborted = 1'b0;
    apb_error   = 1'b0;
    apb_rdata   = '0;
    falls       = presetn_falls;
    if (!start_now) begin
      @(negedge pclk);
    end
    if (!presetn || presetn_falls != falls) begin
      apb_aborted = 1'b1;
    end else begin

      // setup phase
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = address;
      apb_pwdata  = write ? wdata : $urandom;
      @(negedge pclk or negedge presetn);

      // access phase, left at once when presetn falls
      waited = 0;
      while (presetn) begin
        apb_penable = 1'b1;
        @(posedge pclk or negedge presetn);
        if (presetn && ($isunknown(apb_pready) || (apb_pready && $isunknown(apb_pslverr)))) begin
          fail($sformatf("APB response to %04h unknown", address));
        end
        if (presetn && apb_pready) begin
          apb_rdata = apb_prdata;
          apb_error = apb_pslverr;
          @(negedge pclk);
          if (!keep_select) begin
            apb_idle();
          end
          break;
        end
        waited++;
        if (waited > 4000) begin
          fail($sformatf("APB access to %04h never ended", address));
          break;
        end
      end
      if (!presetn) begin
        apb_aborted = 1'b1;
        apb_idle();
      end
    end
    if (verbose) begin
      $display("%t apb %s %04h data %08h %s%s", $time, write ? "write" : "read", address, write ? wdata : apb_rdata,
               apb_error ? "PSLVERR" : "OKAY", apb_aborted ? " aborted" : "");
    end
    apb_busy = 1'b0;
  endtask

  task automatic apb_check(input logic [127:0] op);
    logic [15:0] flags;
    logic [15:0] address;
    logic [31:0] expected;
    logic [31:0] other;
    logic [31:0] data;
    logic        match_first;
    logic        match_other;
    string       what;
    flags    = op[119:104];
    address  = op[95:80];
    other    = op[63:32];
    expected = op[31:0];
    what     = $sformatf("%s %04h", flags[APB_WRITE] ? "write" : "read", address);
    if (apb_aborted) begin
      return;
    end

    // response
    if (flags[APB_EITHER]) begin
      if (apb_error && apb_rdata != 0) begin
        fail($sformatf("%s failed with read data %08h", what, apb_rdata));
      end
      if (apb_error) begin
        $display("%t %s ended with PSLVERR", $time, what);
        return;
      end
    end else if (apb_error != flags[APB_ERROR]) begin
      fail($sformatf("%s PSLVERR %0d, expected %0d", what, apb_error, flags[APB_ERROR]));
      return;
    end
    if (apb_error) begin
      if (flags[APB_ERROR_ZERO] && apb_rdata != 0) begin
        fail($sformatf("%s failed with read data %08h", what, apb_rdata));
      end
      return;
    end
    if (flags[APB_WRITE] || flags[APB_ANY_DATA]) begin
      return;
    end

    // read data
    data = apb_rdata;
    if (flags[APB_MASKED]) begin
      data     = data & other;
      expected = expected & other;
    end
    match_first = data === expected;
    match_other = flags[APB_ALTERNATE] && data === other;
    if (flags[APB_ALT_FOLLOW]) begin
      match_first = match_first && alternate_choice == 0;
      match_other = match_other && alternate_choice == 1;
    end
    if (!match_first && !match_other) begin
      if (flags[APB_ALTERNATE]) begin
        fail($sformatf("%s gave %08h, expected %08h or %08h", what, apb_rdata, expected, other));
      end else begin
        fail($sformatf("%s gave %08h, expected %08h", what, apb_rdata, expected));
      end
    end
    if (flags[APB_ALT_FIRST]) begin
      alternate_choice = match_first ? 0 : 1;
    end
  endtask

  // back-to-back accesses keep PSEL high from one into the next setup phase
  logic apb_chained;

  initial begin
    apb_chained = 1'b0;
  end

  task automatic apb_run(input logic [127:0] op, input logic chain = 1'b0);
    logic [15:0] flags;
    logic        start_now;
    flags       = op[119:104];
    start_now   = flags[APB_START_NOW] || apb_chained;
    apb_chained = chain && !flags[APB_RETRY];
    apb_transfer(flags[APB_WRITE], op[95:80], op[31:0], start_now, apb_chained);
    if (apb_aborted || !presetn) begin
      apb_chained = 1'b0;
    end

    // repeated at once while the slave still reports the core in reset
    for (int attempt = 0; flags[APB_RETRY] && apb_error && !apb_aborted && attempt < 20; attempt++) begin
      $display("%t access to %04h repeated after PSLVERR", $time, op[95:80]);
      apb_transfer(flags[APB_WRITE], op[95:80], op[31:0], 1'b1);
    end
    apb_check(op);
  endtask

  // an access that runs beside the sequencer
  logic [127:0] background_op;
  logic         background_request;

  initial begin
    background_request = 1'b0;
    forever begin
      wait (background_request);
      apb_run(background_op);
      background_request = 1'b0;
    end
  end

  // reads cut by a core reset
  int      cut_count;
  int      cut_wrong;
  int      cut_late;
  realtime cut_first;
  realtime clk_rise;
  realtime pready_rise;

  initial begin
    cut_count   = 0;
    cut_wrong   = 0;
    cut_late    = 0;
    cut_first   = 0.0;
    clk_rise    = 0.0;
    pready_rise = 0.0;
  end

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  always @(posedge apb_pready) begin
    pready_rise = $realtime;
  end

  // rst_n falls a set time after the read's setup edge and stays low. The read ends with PSLVERR and read data 0, or
  // normally with its own word when PREADY rose less than the given number of pclk cycles after the cut.
  task automatic cut_read(input logic [15:0] address, input logic [31:0] expected, input realtime delay,
                          input int late_cycles, input logic start_now);
    realtime cut_time;
    realtime phase;
    realtime lead;
    logic    wrong;
    cut_time = 0.0;
    phase    = 0.0;
    fork
      apb_transfer(1'b0, address, '0, start_now);
      begin
        do begin
          @(posedge pclk);
        end while (!(apb_psel && !apb_penable));
        phase = $realtime - clk_rise;
        #(delay);

        // a cut on a clk edge would race the bench's checks of the ports in reset, so it moves 50 ps
        if ($realtime - clk_rise < 0.01 || clk_rise + clk_period - $realtime < 0.01) begin
          #0.05;
        end
        cut_time = $realtime;
        rst_n    = 1'b0;
      end
    join
    cut_count++;
    lead  = pready_rise - cut_time;
    wrong = apb_error ? apb_rdata != 0 : apb_rdata != expected || lead >= late_cycles * pclk_period;
    if (!wrong && !apb_error) begin
      cut_late++;
    end
    if (wrong) begin
      cut_wrong++;
      if (cut_wrong == 1) begin
        cut_first = delay;
      end
      $display("%t read %04h cut %0.3f ns after its setup edge (clk rose %0.3f ns before it): PSLVERR %0d, data %08h, PREADY rose %0.3f ns after the cut",
               $time, address, delay, phase, apb_error, apb_rdata, lead);
    end else if (verbose) begin
      $display("%t read %04h cut %0.3f ns after its setup edge (clk rose %0.3f ns before it): PSLVERR %0d, PREADY rose %0.3f ns after the cut",
               $time, address, delay, phase, apb_error, lead);
    end
  endtask

  // sequencer
  int          op_index;
  logic [127:0] op;
  logic         reset_release_pending;

  task automatic wait_clk(input longint count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    int     argument;
    int     waited;
    longint rate;
    longint lowest;
    logic   any_stall;

    rst_n     = 1'b1;
    presetn   = 1'b1;
    released  = 0;
    failures  = 0;
    op_index  = 0;
    dumps_armed = 0;
    for (int i = 0; i < OPS_DEPTH; i++) begin
      ops[i] = '0;
    end
    #0;
    $readmemh($sformatf("%0s/%0s/ops.hex", cases, test), ops);
    apb_idle();

    // both resets fall only after the synchronizers have run, so that every asynchronous reset sees an edge
    repeat (3) @(posedge pclk);
    @(negedge clk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    forever begin
      op       = ops[op_index];
      argument = int'(op[63:32]);
      op_index++;
      case (op[127:120])
        OP_APB: begin
          if (op[104 + APB_BACKGROUND]) begin
            background_op      = op;
            apb_busy           = 1'b1;
            background_request = 1'b1;
            #0;
          end else begin
            apb_run(op, ops[op_index][127:120] == OP_CUT_READ
                        || (ops[op_index][127:120] == OP_APB && ops[op_index][104 + APB_BACKGROUND] == 1'b0
                            && ops[op_index][104 + APB_START_NOW] == 1'b0 && ($urandom % 2) == 1));
          end
        end
        OP_APB_JOIN: begin
          while (apb_busy) @(negedge pclk);
        end
        OP_WAIT_CLK: begin
          wait_clk(longint'(op[31:0]));
        end
        OP_WAIT_PCLK: begin
          repeat (int'(op[31:0])) @(negedge pclk);
        end
        OP_RELEASE: begin
          released = int'(op[31:0]);
        end
        // with a limit, the wait fails once no port has taken a word for that many cycles
        OP_WAIT_STREAMS: begin
          if (argument != 0) begin
            quiet_cycles = 0;
          end
          for (int s = 0; s < 4; s++) begin
            if (op[80 + s]) begin
              while (reached[s] < int'(op[31:0]) && failures == 0) begin
                @(posedge clk);
                if (argument != 0 && quiet_cycles >= argument) begin
                  report_streams();
                  fail($sformatf("streams stopped: no word taken for %0d cycles with words still to send", argument));
                end
              end
            end
          end
        end
        OP_WAIT_TP: begin
          waited = 0;
          while (tp_index < int'(op[31:0])) begin
            @(posedge clk);
            waited++;
            if (argument != 0 && waited == argument) begin
              report_streams();
              fail($sformatf("%0d of %0d trigger primitives arrived in %0d cycles", tp_index, op[31:0], argument));
            end
          end
        end
        OP_ARM_DUMP: begin
          dumps_armed++;
        end
        OP_WAIT_DUMP: begin
          while (dumps_done < int'(op[31:0])) @(posedge clk);
        end
        OP_TP_READY: begin
          tp_ready_mode    = argument;
          tp_ready_percent = int'(op[31:0]);
        end
        OP_REC_READY: begin
          rec_ready_mode    = argument;
          rec_ready_percent = int'(op[31:0]);
        end
        OP_CORE_RESET: begin
          if (op[31:0] == 0) begin
            @(negedge clk);
            #(clk_period * 0.2);
            rst_n = 1'b0;
          end else begin
            @(negedge pclk);
            rst_n = 1'b1;
          end
        end
        OP_APB_RESET: begin
          // presetn falls inside the access in flight and rises at a falling pclk edge
          if (op[104]) begin
            wait (apb_psel);
          end
          repeat (int'(op[31:0])) @(posedge pclk);
          #(pclk_period * 0.3);
          presetn = 1'b0;
          repeat (argument) @(negedge pclk);
          presetn = 1'b1;
        end
        OP_MEASURE_START: begin
          @(negedge clk);
          for (int s = 0; s < 4; s++) begin
            measure_taken[s]   = words_taken[s];
            measure_offered[s] = words_offered[s];
          end
        end
        OP_MEASURE_END: begin
          @(negedge clk);
          lowest    = 75;
          any_stall = 1'b0;
          for (int s = 0; s < 4; s++) begin
            if (words_offered[s] == measure_offered[s]) begin
              fail($sformatf("stream %0d offered nothing to measure", s));
            end else begin
              rate = 75 * (words_taken[s] - measure_taken[s]) / (words_offered[s] - measure_offered[s]);
              $display("stream %0d took %0d of %0d words offered", s, words_taken[s] - measure_taken[s],
                       words_offered[s] - measure_offered[s]);
              if (words_taken[s] - measure_taken[s] != words_offered[s] - measure_offered[s]) begin
                any_stall = 1'b1;
              end
              if (rate < lowest) begin
                lowest = rate;
              end
            end
          end
          if (op[104]) begin
            $display("FIGURE hits_per_tick %0d", lowest);
          end
          if (op[105] && any_stall) begin
            fail("a stream stalled where every word must pass at once");
          end
        end
        OP_TP_LENIENT: begin
          if (op[31:0] != 0) begin
            tp_lenient = 1'b1;
          end else begin
            tp_lenient = 1'b0;
            tp_index   = argument;
          end
        end
        OP_LATENCY: begin
          latency_mode  = argument;
          latency_limit = int'(op[31:0]);
          latency_row   = int'(op[95:80]);
        end
        OP_LATENCY_SHOW: begin
          if (latency_count[1] == 0 || latency_count[2] == 0) begin
            fail($sformatf("%0d sparse and %0d crowded primitives timed", latency_count[1], latency_count[2]));
          end
          $display("FIGURE tp_latency_cycles %0d", latency_worst[1]);
          $display("FIGURE tp_latency_crowded_cycles %0d", latency_worst[2]);

          // ticks over the limit fail here, so that the run still times every tick
          for (int mode = 1; mode <= 2; mode++) begin
            if (latency_over[mode] != 0) begin
              fail($sformatf("%0s ticks: %0d of %0d primitives over %0d cycles after the last word, worst %0d",
                             mode == 2 ? "crowded" : "sparse", latency_over[mode], latency_count[mode],
                             latency_bound[mode], latency_worst[mode]));
            end
          end
        end
        OP_LATENCY_ROWS: begin
          if (row_count.num() == 0) begin
            fail("no row of the review timed");
          end
          foreach (row_count[row]) begin
            $display("FIGURE tp_latency_rv%0d_cycles %0d", row, row_worst[row]);
            if (row_over[row] != 0 && row_mode[row] == 4) begin
              $display("outside: rv%0d, outside the statement of the limits: %0d of %0d primitives over %0d cycles after the last word, worst %0d",
                       row, row_over[row], row_count[row], row_limit[row], row_worst[row]);
            end else if (row_over[row] != 0) begin
              fail($sformatf("rv%0d: %0d of %0d primitives over %0d cycles after the last word, worst %0d", row,
                             row_over[row], row_count[row], row_limit[row], row_worst[row]));
            end
          end
        end
        OP_CUT_READ: begin
          cut_read(op[95:80], op[31:0], realtime'(argument) / 1000.0, int'(op[119:104]), apb_chained);
          apb_chained = 1'b0;
        end
        OP_CUT_VERDICT: begin
          $display("%0d reads cut by the core reset, %0d of them ended normally as PREADY rose soon after the cut, %0d wrongly",
                   cut_count, cut_late, cut_wrong);
          if (cut_count == 0) begin
            fail("no read was cut by the core reset");
          end
          if (cut_wrong != 0) begin
            fail($sformatf("%0d of %0d reads cut by the core reset ended neither with PSLVERR and read data 0 nor in time with their own word, first at %0.3f ns after the setup edge",
                           cut_wrong, cut_count, cut_first));
          end
        end
        OP_END: begin
          while (apb_busy) @(negedge pclk);
          repeat (20) @(posedge clk);
          if (tp_index != tp_count) begin
            fail($sformatf("%0d trigger primitives of %0d arrived", tp_index, tp_count));
          end
          if (dumps_done != dumps_armed) begin
            fail($sformatf("%0d dumps of %0d ended", dumps_done, dumps_armed));
          end
          for (int s = 0; s < 4; s++) begin
            if (!finished[s]) begin
              fail($sformatf("stream %0d did not send all its words", s));
            end
          end
          finish_run();
        end
        default: begin
          fail($sformatf("unknown operation %02h at %0d", op[127:120], op_index - 1));
          finish_run();
        end
      endcase
    end
  end

endmodule
