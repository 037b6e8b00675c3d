`timescale 1ns/1ps

module trg_top_stream #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  output logic [47:0] hit_data,
  output logic        hit_valid,
  input  logic        hit_ready,
  input  int          released,
  input  int          aligned,
  output int          reached,
  output logic        finished,
  output int          to_send
);

  localparam int DEPTH = 32768;

  localparam logic [3:0] KIND_WORD    = 4'h0;
  localparam logic [3:0] KIND_BARRIER = 4'h1;
  localparam logic [3:0] KIND_IDLE    = 4'h2;
  localparam logic [3:0] KIND_GAP     = 4'h3;
  localparam logic [3:0] KIND_REPEAT  = 4'h4;
  localparam logic [3:0] KIND_TICKS   = 4'h5;
  localparam logic [3:0] KIND_WITHDRAW = 4'h6;
  localparam logic [3:0] KIND_ALIGN   = 4'h7;
  localparam logic [3:0] KIND_SEED    = 4'h8;
  localparam logic [3:0] KIND_END     = 4'hF;

  logic [63:0] entries [DEPTH];
  string       test;
  string       cases;
  int          position;
  int          gap_percent;
  int          withdraw_percent;
  int          repeats;
  logic        stepping;
  logic [15:0] step;
  logic        taken;

  // once seeded, gaps and withdrawals draw from this generator, so that every simulator gives the same source
  logic        seeded;
  logic [31:0] noise;

  function automatic int unsigned draw();
    if (!seeded) begin
      return $urandom;
    end
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  // words from the current entry up to the next barrier
  function automatic int words_ahead(input int from);
    int count;
    int times;
    count = 0;
    times = 1;
    for (int i = from; i < DEPTH; i++) begin
      case (entries[i][63:60])
        KIND_WORD: begin
          count += times;
          times = 1;
        end
        KIND_REPEAT, KIND_TICKS: times = int'(entries[i][31:0]);
        KIND_BARRIER, KIND_ALIGN, KIND_END: return count;
        default: ;
      endcase
    end
    return count;
  endfunction

  // source words leave at the falling edge and are taken at the rising edge
  initial begin
    hit_data    = '0;
    hit_valid   = 1'b0;
    reached     = 0;
    finished    = 1'b0;
    position    = 0;
    gap_percent = 0;
    withdraw_percent = 0;
    seeded      = 1'b0;
    noise       = 32'h1;
    to_send     = 0;
    repeats     = 1;
    stepping    = 1'b0;
    step        = '0;
    for (int i = 0; i < DEPTH; i++) begin
      entries[i] = {KIND_END, 60'd0};
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "registers";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/trg_top";
    end
    $readmemh($sformatf("%0s/%0s/stream%0d.hex", cases, test, INDEX), entries);
    to_send = words_ahead(0);

    @(negedge clk);
    forever begin
      case (entries[position][63:60])
        KIND_WORD: begin
          if (gap_percent != 0) begin
            while ((draw() % 100) < gap_percent) begin
              hit_valid = 1'b0;
              hit_data  = 48'(draw());
              @(negedge clk);
            end
          end
          hit_data  = entries[position][47:0];
          hit_data[45:30] = hit_data[45:30] + step;
          hit_valid = 1'b1;
          taken     = 1'b0;
          while (!taken) begin
            @(posedge clk);
            taken = hit_ready;

            // an untaken word may be withdrawn for a few cycles and offered again
            if (!taken && withdraw_percent != 0 && (draw() % 100) < withdraw_percent) begin
              @(negedge clk);
              hit_valid = 1'b0;
              repeat (1 + draw() % 3) begin
                hit_data = 48'(draw());
                @(negedge clk);
              end
              hit_data  = entries[position][47:0];
              hit_data[45:30] = hit_data[45:30] + step;
              hit_valid = 1'b1;
            end
          end
          @(negedge clk);
          to_send--;
          repeats--;
          if (stepping) begin
            step++;
          end
          if (repeats == 0) begin
            repeats  = 1;
            stepping = 1'b0;
            step     = '0;
            position++;
          end
        end
        KIND_REPEAT: begin
          repeats = int'(entries[position][31:0]);
          position++;
        end
        // the next word again, one tick later each time
        KIND_TICKS: begin
          repeats  = int'(entries[position][31:0]);
          stepping = 1'b1;
          position++;
        end
        KIND_BARRIER: begin
          hit_valid = 1'b0;
          reached   = int'(entries[position][31:0]);
          while (released < reached) begin
            @(negedge clk);
          end
          position++;
          to_send = words_ahead(position);
        end
        // every stream meets here and leaves in the same cycle
        KIND_ALIGN: begin
          hit_valid = 1'b0;
          hit_data  = 48'(draw());
          reached   = int'(entries[position][31:0]);
          while (aligned < reached) begin
            @(posedge clk);
          end
          @(negedge clk);
          position++;
          to_send = words_ahead(position);
        end
        KIND_SEED: begin
          seeded = 1'b1;
          noise  = entries[position][31:0] | 32'h1;
          position++;
        end
        KIND_WITHDRAW: begin
          withdraw_percent = int'(entries[position][7:0]);
          position++;
        end
        KIND_IDLE: begin
          hit_valid = 1'b0;
          repeat (int'(entries[position][31:0])) begin
            @(negedge clk);
          end
          position++;
        end
        KIND_GAP: begin
          gap_percent = int'(entries[position][7:0]);
          position++;
        end
        default: begin
          hit_valid = 1'b0;
          reached   = 32'h7FFF_FFFF;
          finished  = 1'b1;
          forever @(negedge clk);
        end
      endcase
    end
  end

endmodule
