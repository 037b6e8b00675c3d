module trg_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:2] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        core_running,
  output logic        request,
  output logic [15:2] request_addr,
  output logic [31:0] request_wdata,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic        core_busy,
  input  logic [31:0] read_data
);

  logic acknowledge_sync;
  logic core_running_sync;
  logic core_busy_sync;

  trg_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  trg_sync u_core_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (core_running),
    .sync_out (core_running_sync)
  );

  trg_sync u_busy_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (core_busy),
    .sync_out (core_busy_sync)
  );

  // the synchronizers hold reset values for two cycles after the reset, and one more cycle lets
  // a request cut off by the reset show up as core busy before a new access may start
  logic [1:0] settle;
  logic       settled;

  assign settled = settle == 2'd3;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 1'b1;
    end
  end

  // address decode
  logic valid_addr;
  logic access;
  logic start;
  logic refuse;

  assign valid_addr = paddr[15] | ((paddr[14:6] == 9'd0) & (paddr[5:2] <= 4'd8));
  assign access = psel & penable & ~pready & ~request;
  assign start = access & settled & ~acknowledge_sync & ~core_busy_sync;
  assign refuse = ~core_running_sync | ~valid_addr;

  // held access, not cleared by presetn so that an access cut off by it stays whole
  logic hold_clk;
  logic hold_load;

  assign hold_load = start & ~refuse;

  trg_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_addr <= paddr;
    request_wdata <= pwdata;
    request_write <= pwrite;
  end

  // response
  logic       response_clk;
  logic       finish;
  logic       fail;
  logic [1:0] acknowledge_age;

  // A core reset clears the acknowledge and the running status together, and either may show here a cycle before the
  // other. The response waits two cycles after the acknowledge arrives, so that a reset that starts while the
  // acknowledge crosses still ends the access with an error.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_age <= '0;
    end else if (!(request && acknowledge_sync)) begin
      acknowledge_age <= '0;
    end else if (acknowledge_age != 2'd2) begin
      acknowledge_age <= acknowledge_age + 1'b1;
    end
  end

  assign finish = request & acknowledge_sync & core_running_sync & (acknowledge_age == 2'd2);
  assign fail = (request & ~core_running_sync) | (start & refuse);

  trg_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (finish | fail),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= '0;
    end else if (finish) begin
      prdata <= read_data;
    end else begin
      prdata <= '0;
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= finish | fail;
      pslverr <= fail;
      if (hold_load) begin
        request <= 1'b1;
      end else if (finish || fail) begin
        request <= 1'b0;
      end
    end
  end

endmodule
