module trg_part_cfg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [10:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic [639:0] dead,
  output logic [11:0]  threshold_c,
  output logic [11:0]  threshold_u,
  output logic [11:0]  threshold_v,
  output logic [7:0]   frame_height,
  output logic         table_request,
  input  logic         load1,
  input  logic         load2,
  output logic         slot_valid,
  output logic         slot_write,
  output logic         slot_plane_v,
  output logic [7:0]   slot_index,
  output logic [63:0]  slot_wdata,
  input  logic         read_return,
  input  logic [63:0]  utable_entry,
  input  logic [63:0]  vtable_entry,
  input  logic         word_arrived,
  input  logic [1:0]   order_errors,
  input  logic [2:0]   candidates,
  input  logic         vote_clear_done
);

  // request register beside the pins
  logic        request;
  logic        write_q;
  logic [10:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  logic request_clk;

  trg_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_req),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q <= cfg_write;
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // address decode
  logic is_table;
  logic is_dead;
  logic is_threshold;
  logic is_frame;
  logic is_counter;
  logic table_access;
  logic hold_write;
  logic register_access;

  assign is_table = ~addr_q[10];
  assign is_dead = (addr_q[10:5] == 6'b100000) & (addr_q[4:0] < 5'd20);
  assign is_threshold = (addr_q[10:2] == 9'b100_0010_00) & (addr_q[1:0] != 2'd3);
  assign is_frame = (addr_q[10:0] == 11'h423);
  assign is_counter = (addr_q[10:2] == 9'b100_0011_00);
  assign hold_write = request & is_table & write_q & ~addr_q[0];
  assign table_access = request & is_table & ~hold_write;
  assign register_access = request & ~is_table;

  // table access waits for the p1 slot
  logic pending;

  assign table_request = table_access | pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      slot_valid <= 1'b0;
    end else begin
      pending <= table_request & ~load1;
      if (table_request & load1) begin
        slot_valid <= 1'b1;
      end else if (load2) begin
        slot_valid <= 1'b0;
      end
    end
  end

  // first half of a table entry
  logic [31:0] held_half;
  logic        hold_clk;

  trg_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_write),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_half <= 32'd0;
    end else begin
      held_half <= wdata_q;
    end
  end

  assign slot_write = write_q;
  assign slot_plane_v = addr_q[9];
  assign slot_index = addr_q[8:1];
  assign slot_wdata = {wdata_q, held_half};

  // dead-channel mask words
  for (genvar w = 0; w < 20; w++) begin : g_dead
    logic dead_clk;
    logic dead_enable;

    assign dead_enable = register_access & write_q & is_dead & (addr_q[4:0] == 5'(w));

    trg_clock_gate u_dead_gate (
      .clk         (clk),
      .enable      (dead_enable),
      .test_enable (scan_en),
      .gated_clk   (dead_clk)
    );

    logic [31:0] bits;

    always_ff @(posedge dead_clk or negedge rst_n) begin
      if (!rst_n) begin
        bits <= 32'd0;
      end else begin
        bits <= wdata_q;
      end
    end

    assign dead[32*w+31:32*w] = bits;
  end

  // charge thresholds
  logic [11:0] thresholds [3];

  for (genvar t = 0; t < 3; t++) begin : g_threshold
    logic threshold_clk;
    logic threshold_enable;

    assign threshold_enable = register_access & write_q & is_threshold & (addr_q[1:0] == 2'(t));

    trg_clock_gate u_threshold_gate (
      .clk         (clk),
      .enable      (threshold_enable),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    logic [11:0] value;

    always_ff @(posedge threshold_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 12'd0;
      end else begin
        value <= wdata_q[11:0];
      end
    end

    assign thresholds[t] = value;
  end

  // frame height
  logic frame_clk;

  trg_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (register_access & write_q & is_frame),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_height <= 8'd0;
    end else begin
      frame_height <= wdata_q[7:0];
    end
  end

  assign threshold_c = thresholds[0];
  assign threshold_u = thresholds[1];
  assign threshold_v = thresholds[2];

  // counters
  logic [15:0] order_count;
  logic [31:0] word_count;
  logic [31:0] candidate_count;
  logic [16:0] order_sum;

  assign order_sum = {1'b0, order_count} + {15'd0, order_errors};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_count <= 16'd0;
      word_count <= 32'd0;
      candidate_count <= 32'd0;
    end else begin
      order_count <= order_sum[16] ? 16'hffff : order_sum[15:0];
      word_count <= word_count + {31'd0, word_arrived};
      candidate_count <= candidate_count + {29'd0, candidates};
    end
  end

  // register read data
  logic [31:0] register_data;
  logic [31:0] dead_word;

  always_comb begin
    dead_word = 32'd0;
    for (int w = 0; w < 20; w++) begin
      if (addr_q[4:0] == 5'(w)) begin
        dead_word = dead[32*w+:32];
      end
    end
  end

  always_comb begin
    register_data = 32'd0;
    if (is_dead) begin
      register_data = dead_word;
    end else if (is_threshold) begin
      case (addr_q[1:0])
        2'd0: register_data = {20'd0, thresholds[0]};
        2'd1: register_data = {20'd0, thresholds[1]};
        default: register_data = {20'd0, thresholds[2]};
      endcase
    end else if (is_frame) begin
      register_data = {24'd0, frame_height};
    end else if (is_counter) begin
      case (addr_q[1:0])
        2'd0: register_data = {16'd0, order_count};
        2'd1: register_data = word_count;
        2'd2: register_data = candidate_count;
        default: register_data = {31'd0, vote_clear_done};
      endcase
    end
  end

  // acknowledge and read data
  logic        slot_fire;
  logic        table_read_done;
  logic [63:0] table_entry;

  assign slot_fire = slot_valid & load2;
  assign table_entry = slot_plane_v ? vtable_entry : utable_entry;
  assign table_read_done = read_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= hold_write | register_access | (slot_fire & write_q) | table_read_done;
      if (register_access & ~write_q) begin
        cfg_rdata <= register_data;
      end else if (table_read_done) begin
        cfg_rdata <= addr_q[0] ? table_entry[63:32] : table_entry[31:0];
      end else begin
        cfg_rdata <= 32'd0;
      end
    end
  end

endmodule
