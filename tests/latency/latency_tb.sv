`timescale 1ns / 1ps

module latency_tb;

  localparam int STREAM_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 4096;
  localparam int APB_DEPTH = 1024;
  localparam int CONTROL_DEPTH = 256;
  localparam int PRIMITIVE_DEPTH = 256;
  localparam int PHASES = 10;
  localparam int CROWDED = 1;
  localparam int LOAD = 2;
  localparam int CROWDED_TICKS = 6;

  // The load phase queues candidates behind earlier hits of the same stream, so its figures are printed and not
  // held to the limits. The waiting-stream case lies outside the statement of the limits, so its misses are
  // printed apart and fail nothing.
  localparam logic [PHASES-1:0] HELD = 10'b11_1011_1011;
  localparam logic [PHASES-1:0] OUTSIDE = 10'b00_0100_0000;
  localparam int IDLE_LIMIT = 5000;
  localparam real PERIOD_NS = 6.666;
  localparam real PCLK_NS = 20.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [7:0]  scan_out;
  logic [3:0][47:0] hit_data = '0;
  logic [3:0]  hit_valid = '0;
  logic [3:0]  hit_ready;
  logic [31:0] tp_data;
  logic        tp_valid;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_last;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  trg_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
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
    .tp_ready    (1'b1),
    .rec_data    (rec_data),
    .rec_valid   (rec_valid),
    .rec_last    (rec_last),
    .rec_ready   (1'b1),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // the merger's output inside the block
  logic [1:0]       merged_valid;
  logic [1:0][63:0] merged_data;
`ifdef NETLIST
  `include "merger_probe.svh"
`else
  assign merged_valid = dut.u_merger.record_valid;
  assign merged_data = dut.u_merger.record_data;
`endif

  logic [63:0] apb_ops [APB_DEPTH];
  logic [63:0] control_ops [CONTROL_DEPTH];
  logic [31:0] primitive_expected [PRIMITIVE_DEPTH];
  logic [63:0] stream_ops [4][STREAM_DEPTH];
  logic [63:0] expected [4][EXPECT_DEPTH];
  logic [31:0] source [4][EXPECT_DEPTH];

  int cycle = 0;
  int errors = 0;
  int last_progress = 0;
  bit streaming = 1'b0;
  int stalls [4];
  int taken [4];
  int accepted [4][STREAM_DEPTH];
  int phase_of [4][STREAM_DEPTH];
  int out_index [4];
  int first_latency [4][STREAM_DEPTH];
  int last_latency [4][STREAM_DEPTH];
  int candidates [4][STREAM_DEPTH];
  int first_limit;
  int fourth_limit;
  int primitive_limit;

  // barriers between the streams and the control steps
  int reached [4];
  int released = 0;

  // last word of each tick, and the primitives against it
  int tick_last [int];
  int tick_phase [int];
  int primitive_index = 0;
  int primitive_count [PHASES];
  int primitive_min [PHASES];
  int primitive_max [PHASES];
  int primitive_over [PHASES];
  string primitive_worst [PHASES];

  // partition ports, for the split of a hit's first candidate by stage
  int part_taken [4];
  int stream_words [4];
  logic [47:0] stream_word [4][STREAM_DEPTH];
  int part_accepted [4][STREAM_DEPTH];
  int part_index [4][STREAM_DEPTH];
  int kept [4];
  int cand_count [4];
  int cand_seen [4][EXPECT_DEPTH];
  int split_partition [4][STREAM_DEPTH];
  int split_merger [4][STREAM_DEPTH];

  function automatic void report(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PCLK_NS / 2.0) pclk = ~pclk;

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin

    // merged candidates in slot order, each against its module's next expected record
    for (int k = 0; k < 2; k++) begin
      if (rst_n && merged_valid[k] === 1'b1) begin
        logic [63:0] record;
        int module_number;
        int hit;
        int latency;
        record = merged_data[k];
        module_number = {record[63], record[5]};
        if (out_index[module_number] >= int'(expected[module_number][0])) begin
          report($sformatf("unexpected record %h", record));
        end else begin
          if (record !== expected[module_number][out_index[module_number] + 1]) begin
            report($sformatf("module %0d record %0d: expected %h got %h", module_number, out_index[module_number],
                             expected[module_number][out_index[module_number] + 1], record));
          end
          hit = int'(source[module_number][out_index[module_number] + 1]);
          if (hit >= taken[module_number]) begin
            report($sformatf("module %0d record %0d before its hit %0d was taken", module_number,
                             out_index[module_number], hit));
          end else begin
            latency = cycle - accepted[module_number][hit];
            if (candidates[module_number][hit] == 0) begin
              first_latency[module_number][hit] = latency;
`ifndef NETLIST
              split_partition[module_number][hit] = cand_seen[module_number][out_index[module_number]]
                                                    - part_accepted[module_number][part_index[module_number][hit]];
              split_merger[module_number][hit] = cycle - cand_seen[module_number][out_index[module_number]];
`endif
            end
            last_latency[module_number][hit] = latency;
            candidates[module_number][hit]++;
          end
        end
        out_index[module_number]++;
        last_progress = cycle;
      end else if (rst_n && merged_valid[k] === 1'bx) begin
        report("merger output valid unknown");
      end
    end
  end

  // trigger primitives in order, each timed from the last word of its tick
  always @(negedge clk) begin
    if (rst_n && tp_valid === 1'b1) begin
      int tick;
      int phase;
      int latency;
      tick = int'(tp_data[31:16]);
      if (primitive_index >= int'(primitive_expected[0])) begin
        report($sformatf("unexpected primitive %h", tp_data));
      end else if (tp_data !== primitive_expected[primitive_index + 1]) begin
        report($sformatf("primitive %0d: expected %h got %h", primitive_index, primitive_expected[primitive_index + 1],
                         tp_data));
      end
      primitive_index++;
      last_progress = cycle;
      if (!tick_last.exists(tick)) begin
        report($sformatf("primitive of tick %h before any word of it", tick));
      end else begin
        phase = tick_phase[tick];
        latency = cycle - tick_last[tick];
        primitive_count[phase]++;
        if (latency < primitive_min[phase]) primitive_min[phase] = latency;
        if (latency > primitive_max[phase]) begin
          primitive_max[phase] = latency;
          primitive_worst[phase] = $sformatf("tick %h", tick);
        end
        if (latency > primitive_limit) primitive_over[phase]++;
        if (phase != LOAD) begin
          $display("latency primitive: tick %h, %0d cycles after its last word", tick, latency);
        end
      end
    end else if (rst_n && tp_valid === 1'bx) begin
      report("tp_valid unknown");
    end
  end

`ifndef NETLIST
  always @(negedge clk) begin
    for (int m = 0; m < 4; m++) begin
      // the words reach the partition in stream order, the join flag aside
      if (streaming && dut.part_hit_valid[m] === 1'b1 && dut.part_hit_ready[m] === 1'b1) begin
        logic [47:0] word;
        word = dut.part_hit_data[m];
        word[12] = 1'b0;
        if (part_taken[m] < stream_words[m] && word == stream_word[m][part_taken[m]]) begin
          part_accepted[m][part_taken[m]] = cycle + 1;
          part_taken[m]++;
        end else begin
          report($sformatf("stream %0d: word %h reached the partition out of order or again", m,
                           dut.part_hit_data[m]));
        end
      end
      if (streaming && dut.cand_valid[m] === 1'b1 && dut.cand_ready[m] === 1'b1 && !dut.cand_data[m][63]) begin
        cand_seen[m][cand_count[m]] = cycle;
        cand_count[m]++;
      end
    end
  end
`endif

  task automatic apb_write(logic [15:0] addr, logic [31:0] data);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 1000);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      report($sformatf("APB write of %h to %h: ready %b error %b", data, addr, apb_pready, apb_pslverr));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic run_stream(int s);
    for (int i = 1; i <= int'(stream_ops[s][0]); i++) begin
      logic [63:0] op;
      op = stream_ops[s][i];
      if (op[63:60] == 4'd1) begin
        hit_valid[s] = 1'b0;
        repeat (int'(op[31:0])) @(negedge clk);
      end else if (op[63:60] == 4'd2) begin
        hit_valid[s] = 1'b0;
        reached[s] = int'(op[31:0]);
        while (released < reached[s]) @(negedge clk);
      end else begin
        // a word shown at a falling edge with ready high is taken at the next rising edge
        phase_of[s][taken[s]] = int'(op[59:56]);
        hit_data[s] = op[47:0];
        hit_valid[s] = 1'b1;
        while (hit_ready[s] !== 1'b1) begin
          stalls[s]++;
          @(negedge clk);
        end
        accepted[s][taken[s]] = cycle + 1;
        if (!op[55]) begin
          part_index[s][taken[s]] = kept[s];
          kept[s]++;
          tick_last[int'(op[45:30])] = cycle + 1;
          tick_phase[int'(op[45:30])] = int'(op[59:56]);
        end
        taken[s]++;
        last_progress = cycle;
        @(negedge clk);
      end
    end
    hit_valid[s] = 1'b0;
  endtask

  // Releases come just after a rising edge, so that every stream leaves its barrier at the same falling edge.
  task automatic run_control();
    for (int i = 1; i <= int'(control_ops[0]); i++) begin
      logic [63:0] op;
      op = control_ops[i];
      case (op[63:60])
        4'd0: begin
          for (int s = 0; s < 4; s++) begin
            while (reached[s] < int'(op[31:0])) @(negedge clk);
          end
        end
        4'd1: apb_write(op[47:32], op[31:0]);
        // core reset, then the vote tables' clear
        4'd2: begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (8) @(negedge clk);
          rst_n = 1'b1;
          repeat (400) @(negedge clk);
          last_progress = cycle;
        end
        4'd3: begin
          @(posedge clk);
          released = int'(op[31:0]);
        end
        default: report($sformatf("unknown control step %h", op));
      endcase
    end
  endtask

  always @(negedge clk) begin
    if (streaming && cycle - last_progress > IDLE_LIMIT) begin
      report($sformatf("no progress: words taken %0d %0d %0d %0d", taken[0], taken[1], taken[2], taken[3]));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // a crowded hit is one of four, one per module, taken in the same cycle, each with four candidates
  task automatic check_crowded(int p, int s, int i);
    int others;
    if (candidates[s][i] != 4) begin
      report($sformatf("crowded: module %0d word %0d gave %0d candidates, not 4", s, i, candidates[s][i]));
    end
    others = 0;
    for (int t = 0; t < 4; t++) begin
      if (t == s) continue;
      for (int j = 0; j < taken[t]; j++) begin
        if (phase_of[t][j] == p && candidates[t][j] > 0 && accepted[t][j] == accepted[s][i]) begin
          others++;
          break;
        end
      end
    end
    if (others != 3) begin
      report($sformatf("crowded: module %0d word %0d taken in cycle %0d with hits of %0d other modules, not 3", s, i,
                       accepted[s][i], others));
    end
  endtask

  // first, fourth and last candidate of each hit and the primitive of each tick, over the hits of each phase
  int misses = 0;

  task automatic summarize();
    string names [PHASES] = '{"sparse", "crowded", "load", "rv25_behind_candidate", "rv26_join_tick",
                              "rv27_start_ahead", "rv28_waiting_stream", "rv29_behind_markers",
                              "rv33_pass_after_uneven", "rv34_markers_after_uneven"};
    string items [PHASES] = '{"sparse", "crowded", "load", "rv25", "rv26", "rv27", "rv28", "rv29", "rv33",
                              "rv34"};
    for (int p = 0; p < PHASES; p++) begin
      int first_min = 1 << 30;
      int first_max = -1;
      int fourth_min = 1 << 30;
      int fourth_max = -1;
      int last_min = 1 << 30;
      int last_max = -1;
      int hits = 0;
      int fours = 0;
      int first_over = 0;
      int last_over = 0;
      string first_worst = "";
      string last_worst = "";
      string over [$];
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < taken[s]; i++) begin
          if (phase_of[s][i] == p && candidates[s][i] > 0) begin
            hits++;
            if (first_latency[s][i] < first_min) first_min = first_latency[s][i];
            if (first_latency[s][i] > first_max) begin
              first_max = first_latency[s][i];
              first_worst = $sformatf("module %0d word %0d", s, i);
            end
            if (last_latency[s][i] < last_min) last_min = last_latency[s][i];
            if (last_latency[s][i] > last_max) begin
              last_max = last_latency[s][i];
              last_worst = $sformatf("module %0d word %0d, %0d candidates", s, i, candidates[s][i]);
            end
            if (candidates[s][i] == 4) begin
              fours++;
              if (last_latency[s][i] < fourth_min) fourth_min = last_latency[s][i];
              if (last_latency[s][i] > fourth_max) fourth_max = last_latency[s][i];
            end
            if (first_latency[s][i] > first_limit) first_over++;
            if (last_latency[s][i] > fourth_limit) last_over++;
            if (p == CROWDED) check_crowded(p, s, i);
            if (p != LOAD) begin
              $display("latency %s: module %0d word %0d, %0d candidates, first %0d cycles, last %0d cycles", names[p],
                       s, i, candidates[s][i], first_latency[s][i], last_latency[s][i]);
`ifndef NETLIST
              $display("latency %s: module %0d word %0d, first candidate %0d cycles to the partition, %0d in it, %0d from its port to the merger's output",
                       names[p], s, i, first_latency[s][i] - split_partition[s][i] - split_merger[s][i],
                       split_partition[s][i], split_merger[s][i]);
`endif
            end
          end
        end
      end
`ifndef NETLIST
      begin
        int low [3] = '{1 << 30, 1 << 30, 1 << 30};
        int high [3] = '{-1, -1, -1};
        for (int s = 0; s < 4; s++) begin
          for (int i = 0; i < taken[s]; i++) begin
            if (phase_of[s][i] == p && candidates[s][i] > 0) begin
              int part [3];
              part[1] = split_partition[s][i];
              part[2] = split_merger[s][i];
              part[0] = first_latency[s][i] - part[1] - part[2];
              for (int k = 0; k < 3; k++) begin
                if (part[k] < low[k]) low[k] = part[k];
                if (part[k] > high[k]) high[k] = part[k];
              end
            end
          end
        end
        $display("split %s: first candidate %0d to %0d cycles to the partition, %0d to %0d in it, %0d to %0d to the merger's output",
                 names[p], low[0], high[0], low[1], high[1], low[2], high[2]);
      end
`endif
      if (hits == 0) begin
        report($sformatf("no hit with candidates in phase %s", names[p]));
        continue;
      end
      $display("FIGURE %s_first_candidate_cycles min %0d max %0d over %0d hits", names[p], first_min, first_max, hits);
      if (fours > 0) begin
        $display("FIGURE %s_fourth_candidate_cycles min %0d max %0d over %0d hits", names[p], fourth_min, fourth_max,
                 fours);
      end
      $display("FIGURE %s_last_candidate_cycles min %0d max %0d over %0d hits", names[p], last_min, last_max, hits);
      if (primitive_count[p] > 0) begin
        $display("FIGURE %s_primitive_cycles min %0d max %0d over %0d ticks", names[p], primitive_min[p],
                 primitive_max[p], primitive_count[p]);
      end else if (p != LOAD) begin
        report($sformatf("no primitive timed in phase %s", names[p]));
      end
      if (p == CROWDED && hits < 4 * CROWDED_TICKS) begin
        report($sformatf("crowded: %0d hits with candidates, fewer than %0d ticks of four", hits, CROWDED_TICKS));
      end

      // every hit and tick of a held phase against the limits, one line for each phase that misses
      if (first_over > 0) begin
        over.push_back($sformatf("first candidate over %0d cycles in %0d of %0d hits, worst %0d (%s)", first_limit,
                                 first_over, hits, first_max, first_worst));
      end
      if (last_over > 0) begin
        over.push_back($sformatf("last candidate over %0d cycles in %0d of %0d hits, worst %0d (%s)", fourth_limit,
                                 last_over, hits, last_max, last_worst));
      end
      if (primitive_over[p] > 0) begin
        over.push_back($sformatf("primitive over %0d cycles in %0d of %0d ticks, worst %0d (%s)", primitive_limit,
                                 primitive_over[p], primitive_count[p], primitive_max[p], primitive_worst[p]));
      end
      if (over.size() > 0 && (HELD[p] || OUTSIDE[p])) begin
        string line;
        line = over[0];
        for (int k = 1; k < over.size(); k++) line = {line, "; ", over[k]};
        if (HELD[p]) begin
          misses++;
          $display("over: %s %s: %s", items[p], names[p], line);
        end else begin
          $display("outside: %s %s, outside the statement of the limits: %s", items[p], names[p], line);
        end
      end
    end
  endtask

  initial begin
    string cases;
    int words;
    if (!$value$plusargs("cases=%s", cases)) begin
      $display("ERROR no +cases folder");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("first_limit=%d", first_limit)) first_limit = 17;
    if (!$value$plusargs("fourth_limit=%d", fourth_limit)) fourth_limit = 20;
    if (!$value$plusargs("primitive_limit=%d", primitive_limit)) primitive_limit = 23;
    for (int p = 0; p < PHASES; p++) begin
      primitive_count[p] = 0;
      primitive_min[p] = 1 << 30;
      primitive_max[p] = -1;
      primitive_over[p] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      stalls[s] = 0;
      taken[s] = 0;
      reached[s] = 0;
      kept[s] = 0;
      part_taken[s] = 0;
      stream_words[s] = 0;
      cand_count[s] = 0;
      out_index[s] = 0;
      for (int i = 0; i < STREAM_DEPTH; i++) begin
        stream_ops[s][i] = '0;
        candidates[s][i] = 0;
      end
      for (int i = 0; i < EXPECT_DEPTH; i++) begin
        expected[s][i] = '0;
        source[s][i] = '0;
      end
    end
    for (int i = 0; i < APB_DEPTH; i++) apb_ops[i] = '0;
    for (int i = 0; i < CONTROL_DEPTH; i++) control_ops[i] = '0;
    for (int i = 0; i < PRIMITIVE_DEPTH; i++) primitive_expected[i] = '0;
    $readmemh({cases, "/apb.hex"}, apb_ops);
    $readmemh({cases, "/control.hex"}, control_ops);
    $readmemh({cases, "/primitives.hex"}, primitive_expected);
    $readmemh({cases, "/stream0.hex"}, stream_ops[0]);
    $readmemh({cases, "/stream1.hex"}, stream_ops[1]);
    $readmemh({cases, "/stream2.hex"}, stream_ops[2]);
    $readmemh({cases, "/stream3.hex"}, stream_ops[3]);
    $readmemh({cases, "/expect0.hex"}, expected[0]);
    $readmemh({cases, "/expect1.hex"}, expected[1]);
    $readmemh({cases, "/expect2.hex"}, expected[2]);
    $readmemh({cases, "/expect3.hex"}, expected[3]);
    $readmemh({cases, "/source0.hex"}, source[0]);
    $readmemh({cases, "/source1.hex"}, source[1]);
    $readmemh({cases, "/source2.hex"}, source[2]);
    $readmemh({cases, "/source3.hex"}, source[3]);
    for (int s = 0; s < 4; s++) begin
      for (int i = 1; i <= int'(stream_ops[s][0]) && i < STREAM_DEPTH; i++) begin
        if (stream_ops[s][i][63:60] == 4'd0 && !stream_ops[s][i][55]) begin
          stream_word[s][stream_words[s]] = stream_ops[s][i][47:0];
          stream_word[s][stream_words[s]][12] = 1'b0;
          stream_words[s]++;
        end
      end
    end
    words = int'(stream_ops[0][0]);
    if (apb_ops[0] == 0 || words == 0 || words >= STREAM_DEPTH || apb_ops[0] >= APB_DEPTH
        || control_ops[0] >= CONTROL_DEPTH || primitive_expected[0] == 0 || primitive_expected[0] >= PRIMITIVE_DEPTH) begin
      $display("ERROR no usable case in %s", cases);
      $display("BENCH FAIL");
      $finish;
    end

    repeat (8) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int i = 1; i <= int'(apb_ops[0]); i++) begin
      apb_write(apb_ops[i][47:32], apb_ops[i][31:0]);
    end

    // the streams start together once every partition has cleared its vote tables
    while (hit_ready !== 4'hF) @(negedge clk);
    repeat (300) @(negedge clk);
    streaming = 1'b1;
    last_progress = cycle;
    fork
      run_stream(0);
      run_stream(1);
      run_stream(2);
      run_stream(3);
      run_control();
    join
    for (int s = 0; s < 4; s++) begin
      while (out_index[s] < int'(expected[s][0])) @(negedge clk);
    end
    while (primitive_index < int'(primitive_expected[0])) @(negedge clk);
    repeat (100) @(negedge clk);
    streaming = 1'b0;

    for (int s = 0; s < 4; s++) begin
      if (stalls[s] != 0) begin
        report($sformatf("stream %0d held %0d cycles by hit%0d_ready", s, stalls[s], s));
      end
      if (out_index[s] != int'(expected[s][0])) begin
        report($sformatf("module %0d: %0d of %0d records", s, out_index[s], int'(expected[s][0])));
      end
    end
    if (primitive_index != int'(primitive_expected[0])) begin
      report($sformatf("%0d of %0d primitives", primitive_index, int'(primitive_expected[0])));
    end
    summarize();
    $display("latency: %0d words a stream, %0d records and %0d primitives checked, %0d errors", taken[0],
             out_index[0] + out_index[1] + out_index[2] + out_index[3], primitive_index, errors);

    // signoff/pending may list a phase's misses, so they are counted apart from the bench's errors
    if (errors != 0) begin
      $display("latency check: FAIL, %0d errors", errors);
    end else if (misses != 0) begin
      $display("latency check: FAIL, %0d case(s) over the limits", misses);
    end else begin
      $display("latency check: pass");
    end
    if (errors == 0 && misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
