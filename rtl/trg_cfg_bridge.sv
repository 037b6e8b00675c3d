module trg_cfg_bridge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  output logic             running,
  output logic             busy,
  input  logic             request,
  input  logic [15:2]      request_addr,
  input  logic [31:0]      request_wdata,
  input  logic             request_write,
  output logic             acknowledge,
  output logic [31:0]      read_data,

  output logic             reg_write,
  output logic [3:0]       reg_index,
  output logic [11:0]      reg_wdata,
  input  logic [31:0]      reg_rdata,

  output logic [3:0]       cfg_req,
  output logic [3:0]       cfg_write,
  output logic [3:0][10:0] cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    PARTITION,
    RESPOND,
    HOLD
  } state_t;

  state_t state;

  logic request_sync;

  trg_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // a request already high when the reset ended is ignored until it falls, and until then the
  // apb side sees the core as in reset, so that it ends that access with an error
  logic [1:0] settle;
  logic       armed;

  assign running = armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      armed <= 1'b0;
    end else begin
      if (settle != 2'd2) begin
        settle <= settle + 1'b1;
      end
      if (settle == 2'd2 && !request_sync) begin
        armed <= 1'b1;
      end
    end
  end

  // access held from the apb side, taken once the request is seen
  logic        access_clk;
  logic        access_load;
  logic [15:2] addr;
  logic [31:0] wdata;
  logic        write;

  assign access_load = (state == IDLE) & armed & request_sync;

  trg_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr <= '0;
      wdata <= '0;
      write <= 1'b0;
    end else begin
      addr <= request_addr;
      wdata <= request_wdata;
      write <= request_write;
    end
  end

  assign reg_write = (state == START) & ~addr[15] & write;
  assign reg_index = addr[5:2];
  assign reg_wdata = wdata[11:0];

  // partition ports, a register beside each
  logic [1:0]       partition;
  logic [3:0]       partition_ack;
  logic [3:0][31:0] partition_rdata;
  logic [3:0]       partition_load;

  assign partition = addr[14:13];

  for (genvar m = 0; m < 4; m++) begin : g_partition
    logic        request_clk;
    logic        ack_clk;
    logic        write_value;
    logic [10:0] addr_value;
    logic [31:0] wdata_value;
    logic [31:0] rdata_value;

    assign partition_load[m] = (state == START) & addr[15] & (partition == 2'(m));

    trg_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (partition_load[m]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_value <= 1'b0;
        addr_value <= '0;
        wdata_value <= '0;
      end else begin
        write_value <= write;
        addr_value <= addr[12:2];
        wdata_value <= wdata;
      end
    end

    assign cfg_write[m] = write_value;
    assign cfg_addr[m] = addr_value;
    assign cfg_wdata[m] = wdata_value;

    trg_clock_gate u_ack_gate (
      .clk         (clk),
      .enable      (cfg_ack[m]),
      .test_enable (scan_en),
      .gated_clk   (ack_clk)
    );

    always_ff @(posedge ack_clk or negedge rst_n) begin
      if (!rst_n) begin
        rdata_value <= '0;
      end else begin
        rdata_value <= cfg_rdata[m];
      end
    end

    assign partition_rdata[m] = rdata_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= '0;
      partition_ack <= '0;
    end else begin
      cfg_req <= partition_load;
      partition_ack <= cfg_ack;
    end
  end

  // sequence
  logic        respond_clk;
  logic        respond_load;
  logic [31:0] respond_data;

  assign respond_load = ((state == START) & ~addr[15]) | ((state == PARTITION) & partition_ack[partition]);
  assign respond_data = addr[15] ? partition_rdata[partition] : reg_rdata;

  trg_clock_gate u_respond_gate (
    .clk         (clk),
    .enable      (respond_load),
    .test_enable (scan_en),
    .gated_clk   (respond_clk)
  );

  // Read data is stable a cycle before the acknowledge rises. It has no reset, so that a core reset cannot change it
  // while the apb side may take it, and no new access loads it before the request falls.
  always_ff @(posedge respond_clk) begin
    if (write) begin
      read_data <= '0;
    end else begin
      read_data <= respond_data;
    end
  end

  // busy from the request's arrival until its acknowledge falls, so that the apb side
  // can tell after its own reset whether an earlier access is still under way
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (state != IDLE) | access_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (access_load) begin
            state <= START;
          end
        end
        START: begin
          if (addr[15]) begin
            state <= PARTITION;
          end else begin
            state <= RESPOND;
          end
        end
        PARTITION: begin
          if (partition_ack[partition]) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          acknowledge <= 1'b1;
          state <= HOLD;
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
