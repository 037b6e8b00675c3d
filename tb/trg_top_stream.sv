`timescale 1ns/1ps

module trg_top_stream #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  output logic [47:0] hit_data,
  output logic        hit_valid,
  input  logic        hit_ready,
  input  int          released,
  output int          reached,
  output logic        finished
);

  localparam int DEPTH = 32768;

  localparam logic [3:0] KIND_WORD    = 4'h0;
  localparam logic [3:0] KIND_BARRIER = 4'h1;
  localparam logic [3:0] KIND_IDLE    = 4'h2;
  localparam logic [3:0] KIND_GAP     = 4'h3;
  localparam logic [3:0] KIND_REPEAT  = 4'h4;
  localparam logic [3:0] KIND_TICKS   = 4'h5;
  localparam logic [3:0] KIND_END     = 4'hF;

  logic [63:0] entries [DEPTH];
  string       test;
  string       cases;
  int          position;
  int          gap_percent;
  int          repeats;
  logic        stepping;
  logic [15:0] step;
  logic        taken;

  // source words leave at the falling edge and are taken at the rising edge
  initial begin
    hit_data    = '0;
    hit_valid   = 1'b0;
    reached     = 0;
    finished    = 1'b0;
    position    = 0;
    gap_percent = 0;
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

    @(negedge clk);
    forever begin
      case (entries[position][63:60])
        KIND_WORD: begin
          if (gap_percent != 0) begin
            while (($urandom % 100) < gap_percent) begin
              hit_valid = 1'b0;
              hit_data  = 48'($urandom);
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
          end
          @(negedge clk);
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
