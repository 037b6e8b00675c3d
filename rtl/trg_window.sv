module trg_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        close,
  input  logic        step,
  // ticks that a close or step moves, 1 unless a step leaps
  input  logic [3:0]  passed,
  input  logic        clear,
  input  logic [15:0] close_tick,
  input  logic [3:0]  taken,
  output logic        close_allowed,

  input  logic [3:0]  window_length,
  input  logic [11:0] threshold,
  output logic [31:0] triggers,

  output logic [31:0] tp_data,
  output logic        tp_valid,
  input  logic        tp_ready
);

  localparam int HISTORY = 15;

  // candidates of the open tick per module; a step may bring the first ones of the next tick
  logic [3:0][7:0] current;
  logic            shift;

  assign shift = close | step | clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (shift) begin
          current[m] <= 8'(taken[m]);
        end else if (taken[m] && current[m] != 8'hff) begin
          current[m] <= current[m] + 1'b1;
        end
      end
    end
  end

  logic [9:0] current_total;
  logic [3:0] current_modules;
  logic [2:0] counted_now;
  logic [2:0] taken_count;

  // the tick's total grows with the counts, so that the close needs no adder on the counts
  always_comb begin
    counted_now = '0;
    taken_count = '0;
    for (int m = 0; m < 4; m++) begin
      if (taken[m] && current[m] != 8'hff) begin
        counted_now = counted_now + 1'b1;
      end
      if (taken[m]) begin
        taken_count = taken_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_total <= '0;
    end else if (shift) begin
      current_total <= 10'(taken_count);
    end else begin
      current_total <= current_total + 10'(counted_now);
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_current
    assign current_modules[m] = current[m] != 8'd0;
  end

  // closed ticks, newest first: the total and the modules with candidates
  logic [HISTORY-1:0][9:0] total;
  logic [HISTORY-1:0][3:0] modules;
  logic                    history_clk;

  // a close passes one tick and a step 1 to 15, in four shift stages
  logic [4:0][HISTORY-1:0][9:0] total_stage;
  logic [4:0][HISTORY-1:0][3:0] modules_stage;

  always_comb begin
    total_stage[0] = total;
    modules_stage[0] = modules;
    for (int s = 0; s < 4; s++) begin
      total_stage[s+1] = total_stage[s];
      modules_stage[s+1] = modules_stage[s];
      if (passed[s]) begin
        total_stage[s+1] = total_stage[s] << (10 << s);
        modules_stage[s+1] = modules_stage[s] << (4 << s);
      end
    end
  end

  trg_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      modules <= '0;
    end else if (clear) begin
      total <= '0;
      modules <= '0;
    end else begin
      total <= total_stage[4];
      modules <= modules_stage[4];
      if (close) begin
        total[0] <= current_total;
        modules[0] <= current_modules;
      end
    end
  end

  // window sum at the close, in two steps; the ticks in the window are decoded a cycle ahead
  logic [HISTORY-1:0]      in_window;
  logic [HISTORY-1:0][9:0] counted;
  logic [3:0]              window_modules;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_window <= '0;
    end else begin
      for (int k = 0; k < HISTORY; k++) begin
        in_window[k] <= 4'(k) < window_length;
      end
    end
  end

  always_comb begin
    window_modules = current_modules;
    for (int k = 0; k < HISTORY; k++) begin
      counted[k] = in_window[k] ? total[k] : 10'd0;
      if (in_window[k]) begin
        window_modules = window_modules | modules[k];
      end
    end
  end

  logic             sum_valid;
  logic [1:0][12:0] half;
  logic [3:0]       sum_modules;
  logic [15:0]      sum_tick;
  logic             sum_clk;

  trg_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (close),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= '0;
      sum_modules <= '0;
      sum_tick <= '0;
    end else begin
      half[0] <= ((13'(current_total) + 13'(counted[0])) + (13'(counted[1]) + 13'(counted[2])))
               + ((13'(counted[3]) + 13'(counted[4])) + (13'(counted[5]) + 13'(counted[6])));
      half[1] <= ((13'(counted[7]) + 13'(counted[8])) + (13'(counted[9]) + 13'(counted[10])))
               + ((13'(counted[11]) + 13'(counted[12])) + (13'(counted[13]) + 13'(counted[14])));
      sum_modules <= window_modules;
      sum_tick <= close_tick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= close;
    end
  end

  logic [13:0] window_sum;
  logic [11:0] sum;

  assign window_sum = 14'(half[0]) + 14'(half[1]);
  assign sum = window_sum[13:12] != 2'd0 ? 12'hfff : window_sum[11:0];

  // trigger primitives
  logic       issue;
  logic [2:0] fifo_count;

  assign issue = sum_valid & (sum >= threshold) & (sum != 12'd0);

  trg_fifo #(
    .WIDTH (32),
    .DEPTH (4)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (1'b0),
    .push       (issue),
    .push_data  ({sum_tick, sum, sum_modules}),
    .pop        (tp_valid & tp_ready),
    .head_valid (tp_valid),
    .head_data  (tp_data),
    .count      (fifo_count)
  );

  assign close_allowed = (fifo_count + 3'(close) + 3'(sum_valid)) < 3'd4;

  // triggers issued, counted a cycle later
  logic       issued;
  logic [3:0] byte_step;

  assign byte_step[0] = 1'b1;
  assign byte_step[1] = &triggers[7:0];
  assign byte_step[2] = &triggers[15:0];
  assign byte_step[3] = &triggers[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
      triggers <= '0;
    end else begin
      issued <= issue;
      for (int b = 0; b < 4; b++) begin
        if (issued && byte_step[b]) begin
          triggers[8*b +: 8] <= triggers[8*b +: 8] + 1'b1;
        end
      end
    end
  end

endmodule
