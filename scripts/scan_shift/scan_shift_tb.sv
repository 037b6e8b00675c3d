module scan_shift_tb;

`ifdef BLOCK
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 4;
`endif

  // bits shifted beyond the longest chain, each compared at scan_out
  localparam int COMPARED = 256;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef BLOCK
  logic        pclk;
  logic        presetn = 1'b1;
  logic [47:0] hit0_data = '0;
  logic [47:0] hit1_data = '0;
  logic [47:0] hit2_data = '0;
  logic [47:0] hit3_data = '0;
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
  logic        tp_ready = 1'b0;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_last;
  logic        rec_ready = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // the tester drives both clocks from one shift clock
  assign pclk = clk;

  trg_top dut (.*);
`else
  logic [47:0] hit_data = '0;
  logic        hit_valid = 1'b0;
  logic        hit_ready;
  logic [63:0] cand_data;
  logic        cand_valid;
  logic        cand_ready = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [10:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  trg_matcher dut (.*);
`endif

  int          length [CHAINS];
  bit          inverted [CHAINS];
  bit          pattern [CHAINS][$];
  int unsigned state [CHAINS];
  int          longest;
  int          errors;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan shift: the netlist has %0d chains, the bench %0d", chains, CHAINS);
    end
    errors = 0;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1) begin
        $fatal(1, "scan shift: no length for chain %0d", i);
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", i), flag)) begin
        $fatal(1, "scan shift: no polarity for chain %0d", i);
      end
      inverted[i] = flag != 0;
      longest = length[i] > longest ? length[i] : longest;
      state[i] = 32'h9e3779b9 * (i + 1);
    end

    // one bit into every chain each cycle, scan_out read after the edge
    for (int cycle = 1; cycle <= longest + COMPARED; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        state[i] ^= state[i] << 13;
        state[i] ^= state[i] >> 17;
        state[i] ^= state[i] << 5;
        pattern[i].push_back(state[i][0]);
        scan_in[i] = state[i][0];
      end
      #10 clk = 1'b1;
      #10;
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] && scan_out[i] !== (pattern[i][cycle - length[i]] ^ inverted[i])) begin
          if (errors < 10) begin
            $display("scan shift: chain %0d cycle %0d: scan_out %b, expected bit %0d", i, cycle, scan_out[i],
                     cycle - length[i] + 1);
          end
          errors++;
        end
      end
      #10 clk = 1'b0;
      #10;
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("scan shift: chain %0d, %0d flops, %0d bits compared", i, length[i], longest + COMPARED - length[i] + 1);
    end
    if (errors != 0) begin
      $fatal(1, "scan shift: %0d bits arrived wrong", errors);
    end
    $display("scan shift: every chain delivered its pattern intact");
    $finish;
  end

endmodule
