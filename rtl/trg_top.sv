module trg_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [47:0] hit0_data,
  input  logic        hit0_valid,
  output logic        hit0_ready,
  input  logic [47:0] hit1_data,
  input  logic        hit1_valid,
  output logic        hit1_ready,
  input  logic [47:0] hit2_data,
  input  logic        hit2_valid,
  output logic        hit2_ready,
  input  logic [47:0] hit3_data,
  input  logic        hit3_valid,
  output logic        hit3_ready,

  output logic [31:0] tp_data,
  output logic        tp_valid,
  input  logic        tp_ready,

  output logic [63:0] rec_data,
  output logic        rec_valid,
  output logic        rec_last,
  input  logic        rec_ready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // byte address, bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  trg_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  trg_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .sync_rst_n (apb_rst_n)
  );

  // apb side
  logic        core_running;
  logic        core_busy;
  logic        request;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic        request_write;
  logic        acknowledge;
  logic [31:0] read_data;

  trg_apb_slave u_apb (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .scan_en       (scan_en),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr[15:2]),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .core_running  (core_running),
    .request       (request),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .request_write (request_write),
    .acknowledge   (acknowledge),
    .core_busy     (core_busy),
    .read_data     (read_data)
  );

  // configuration bus
  logic             reg_write;
  logic [3:0]       reg_index;
  logic [11:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic [3:0]       cfg_req;
  logic [3:0]       cfg_write;
  logic [3:0][10:0] cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;

  trg_cfg_bridge u_bridge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .running       (core_running),
    .busy          (core_busy),
    .request       (request),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .request_write (request_write),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .reg_write     (reg_write),
    .reg_index     (reg_index),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata)
  );

  // registers
  logic        ctrl_write;
  logic [3:0]  ctrl_value;
  logic [3:0]  enabled;
  logic [3:0]  window_length;
  logic [11:0] threshold;
  logic        dump_start;
  logic        dump_running;
  logic [9:0]  records_stored;
  logic [15:0] records_missed;
  logic [31:0] triggers;
  logic [15:0] discarded_total;
  logic [15:0] join_tick;
  logic        join_set;
  logic        join_missing;

  trg_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write          (reg_write),
    .index          (reg_index),
    .wdata          (reg_wdata),
    .rdata          (reg_rdata),
    .ctrl_write     (ctrl_write),
    .ctrl_value     (ctrl_value),
    .enabled        (enabled),
    .window_length  (window_length),
    .threshold      (threshold),
    .dump_start     (dump_start),
    .dump_running   (dump_running),
    .records_stored (records_stored),
    .records_missed (records_missed),
    .triggers       (triggers),
    .discarded      (discarded_total),
    .join_tick      (join_tick),
    .join_set       (join_set)
  );

  // aligners
  logic [3:0][47:0] hit_data;
  logic [3:0]       hit_valid;
  logic [3:0]       hit_ready;
  logic [3:0]       port_valid;
  logic [3:0][15:0] port_tick;
  logic [3:0]       last_new;
  logic [3:0][15:0] last_tick;
  logic [3:0]       taking;
  logic [3:0]       keep;
  logic [3:0]       joining;
  logic [3:0]       flush;
  logic [3:0][8:0]  discarded;
  logic [15:0]      release_tick;
  logic             release_valid;
  logic             release_known;
  logic [3:0]       floor_ready;
  logic [3:0]       following;
  logic             release_steady;
  logic [3:0]       holding;
  logic [3:0][15:0] cap;
  logic [3:0]       end_valid;
  logic [3:0][15:0] end_tick;
  logic [3:0]       next_valid;
  logic [3:0][15:0] next_tick;
  logic [3:0]       joined;
  logic [3:0][15:0] stream_join_tick;
  logic [3:0]       aln_enable;
  logic [3:0]       aln_write;
  logic [3:0][7:0]  aln_addr;
  logic [3:0][47:0] aln_wdata;
  logic [3:0][47:0] aln_rdata;
  logic [3:0][47:0] part_hit_data;
  logic [3:0]       part_hit_valid;
  logic [3:0]       part_hit_ready;

  assign hit_data = {hit3_data, hit2_data, hit1_data, hit0_data};
  assign hit_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign hit0_ready = hit_ready[0];
  assign hit1_ready = hit_ready[1];
  assign hit2_ready = hit_ready[2];
  assign hit3_ready = hit_ready[3];

  trg_align_control u_align (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ctrl_write       (ctrl_write),
    .ctrl_value       (ctrl_value),
    .enabled          (enabled),
    .port_valid       (port_valid),
    .port_tick        (port_tick),
    .last_new         (last_new),
    .last_tick        (last_tick),
    .taking           (taking),
    .discarded        (discarded),
    .cap              (cap),
    .keep             (keep),
    .joining          (joining),
    .flush            (flush),
    .release_tick     (release_tick),
    .release_valid    (release_valid),
    .release_known    (release_known),
    .release_steady   (release_steady),
    .floor_ready      (floor_ready),
    .following        (following),
    .holding          (holding),
    .joined           (joined),
    .stream_join_tick (stream_join_tick),
    .join_tick        (join_tick),
    .join_set         (join_set),
    .join_missing     (join_missing),
    .discarded_total  (discarded_total)
  );

  trg_aligner u_aligner0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hit_data      (hit_data[0]),
    .hit_valid     (hit_valid[0]),
    .hit_ready     (hit_ready[0]),
    .port_valid    (port_valid[0]),
    .port_tick     (port_tick[0]),
    .last_new      (last_new[0]),
    .last_tick     (last_tick[0]),
    .taking        (taking[0]),
    .keep          (keep[0]),
    .joining       (joining[0]),
    .flush         (flush[0]),
    .release_tick  (release_tick),
    .release_valid (release_valid),
    .release_known (release_known),
    .release_steady (release_steady),
    .floor_ready   (floor_ready[0]),
    .following     (following[0]),
    .holding       (holding[0]),
    .cap           (cap[0]),
    .end_valid     (end_valid[0]),
    .end_tick      (end_tick[0]),
    .next_valid    (next_valid[0]),
    .next_tick     (next_tick[0]),
    .discarded     (discarded[0]),
    .sram_enable   (aln_enable[0]),
    .sram_write    (aln_write[0]),
    .sram_addr     (aln_addr[0]),
    .sram_wdata    (aln_wdata[0]),
    .sram_rdata    (aln_rdata[0]),
    .part_data     (part_hit_data[0]),
    .part_valid    (part_hit_valid[0]),
    .part_ready    (part_hit_ready[0])
  );

  trg_aligner u_aligner1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hit_data      (hit_data[1]),
    .hit_valid     (hit_valid[1]),
    .hit_ready     (hit_ready[1]),
    .port_valid    (port_valid[1]),
    .port_tick     (port_tick[1]),
    .last_new      (last_new[1]),
    .last_tick     (last_tick[1]),
    .taking        (taking[1]),
    .keep          (keep[1]),
    .joining       (joining[1]),
    .flush         (flush[1]),
    .release_tick  (release_tick),
    .release_valid (release_valid),
    .release_known (release_known),
    .release_steady (release_steady),
    .floor_ready   (floor_ready[1]),
    .following     (following[1]),
    .holding       (holding[1]),
    .cap           (cap[1]),
    .end_valid     (end_valid[1]),
    .end_tick      (end_tick[1]),
    .next_valid    (next_valid[1]),
    .next_tick     (next_tick[1]),
    .discarded     (discarded[1]),
    .sram_enable   (aln_enable[1]),
    .sram_write    (aln_write[1]),
    .sram_addr     (aln_addr[1]),
    .sram_wdata    (aln_wdata[1]),
    .sram_rdata    (aln_rdata[1]),
    .part_data     (part_hit_data[1]),
    .part_valid    (part_hit_valid[1]),
    .part_ready    (part_hit_ready[1])
  );

  trg_aligner u_aligner2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hit_data      (hit_data[2]),
    .hit_valid     (hit_valid[2]),
    .hit_ready     (hit_ready[2]),
    .port_valid    (port_valid[2]),
    .port_tick     (port_tick[2]),
    .last_new      (last_new[2]),
    .last_tick     (last_tick[2]),
    .taking        (taking[2]),
    .keep          (keep[2]),
    .joining       (joining[2]),
    .flush         (flush[2]),
    .release_tick  (release_tick),
    .release_valid (release_valid),
    .release_known (release_known),
    .release_steady (release_steady),
    .floor_ready   (floor_ready[2]),
    .following     (following[2]),
    .holding       (holding[2]),
    .cap           (cap[2]),
    .end_valid     (end_valid[2]),
    .end_tick      (end_tick[2]),
    .next_valid    (next_valid[2]),
    .next_tick     (next_tick[2]),
    .discarded     (discarded[2]),
    .sram_enable   (aln_enable[2]),
    .sram_write    (aln_write[2]),
    .sram_addr     (aln_addr[2]),
    .sram_wdata    (aln_wdata[2]),
    .sram_rdata    (aln_rdata[2]),
    .part_data     (part_hit_data[2]),
    .part_valid    (part_hit_valid[2]),
    .part_ready    (part_hit_ready[2])
  );

  trg_aligner u_aligner3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hit_data      (hit_data[3]),
    .hit_valid     (hit_valid[3]),
    .hit_ready     (hit_ready[3]),
    .port_valid    (port_valid[3]),
    .port_tick     (port_tick[3]),
    .last_new      (last_new[3]),
    .last_tick     (last_tick[3]),
    .taking        (taking[3]),
    .keep          (keep[3]),
    .joining       (joining[3]),
    .flush         (flush[3]),
    .release_tick  (release_tick),
    .release_valid (release_valid),
    .release_known (release_known),
    .release_steady (release_steady),
    .floor_ready   (floor_ready[3]),
    .following     (following[3]),
    .holding       (holding[3]),
    .cap           (cap[3]),
    .end_valid     (end_valid[3]),
    .end_tick      (end_tick[3]),
    .next_valid    (next_valid[3]),
    .next_tick     (next_tick[3]),
    .discarded     (discarded[3]),
    .sram_enable   (aln_enable[3]),
    .sram_write    (aln_write[3]),
    .sram_addr     (aln_addr[3]),
    .sram_wdata    (aln_wdata[3]),
    .sram_rdata    (aln_rdata[3]),
    .part_data     (part_hit_data[3]),
    .part_valid    (part_hit_valid[3]),
    .part_ready    (part_hit_ready[3])
  );

  trg_sram_1p_256x48 u_aln_sram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (aln_enable[0]),
    .write   (aln_write[0]),
    .addr    (aln_addr[0]),
    .wdata   (aln_wdata[0]),
    .rdata   (aln_rdata[0])
  );

  trg_sram_1p_256x48 u_aln_sram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (aln_enable[1]),
    .write   (aln_write[1]),
    .addr    (aln_addr[1]),
    .wdata   (aln_wdata[1]),
    .rdata   (aln_rdata[1])
  );

  trg_sram_1p_256x48 u_aln_sram2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (aln_enable[2]),
    .write   (aln_write[2]),
    .addr    (aln_addr[2]),
    .wdata   (aln_wdata[2]),
    .rdata   (aln_rdata[2])
  );

  trg_sram_1p_256x48 u_aln_sram3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (aln_enable[3]),
    .write   (aln_write[3]),
    .addr    (aln_addr[3]),
    .wdata   (aln_wdata[3]),
    .rdata   (aln_rdata[3])
  );

  // partitions, two chains each: scan_in[2k] and scan_in[2k+1] run through two partition chains apiece
  logic [3:0][63:0] cand_data;
  logic [3:0]       cand_valid;
  logic [3:0]       cand_ready;
  logic [3:0][3:0]  matcher_scan_in;
  logic [3:0][3:0]  matcher_scan_out;

  for (genvar m = 0; m < 4; m++) begin : g_scan
    assign matcher_scan_in[m][0] = scan_in[2*m];
    assign matcher_scan_in[m][1] = matcher_scan_out[m][0];
    assign matcher_scan_in[m][2] = scan_in[2*m+1];
    assign matcher_scan_in[m][3] = matcher_scan_out[m][2];
    assign scan_out[2*m] = matcher_scan_out[m][1];
    assign scan_out[2*m+1] = matcher_scan_out[m][3];
  end

  trg_matcher u_matcher0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (matcher_scan_in[0]),
    .scan_out   (matcher_scan_out[0]),
    .hit_data   (part_hit_data[0]),
    .hit_valid  (part_hit_valid[0]),
    .hit_ready  (part_hit_ready[0]),
    .cand_data  (cand_data[0]),
    .cand_valid (cand_valid[0]),
    .cand_ready (cand_ready[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_write  (cfg_write[0]),
    .cfg_addr   (cfg_addr[0]),
    .cfg_wdata  (cfg_wdata[0]),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[0])
  );

  trg_matcher u_matcher1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (matcher_scan_in[1]),
    .scan_out   (matcher_scan_out[1]),
    .hit_data   (part_hit_data[1]),
    .hit_valid  (part_hit_valid[1]),
    .hit_ready  (part_hit_ready[1]),
    .cand_data  (cand_data[1]),
    .cand_valid (cand_valid[1]),
    .cand_ready (cand_ready[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_write  (cfg_write[1]),
    .cfg_addr   (cfg_addr[1]),
    .cfg_wdata  (cfg_wdata[1]),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[1])
  );

  trg_matcher u_matcher2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (matcher_scan_in[2]),
    .scan_out   (matcher_scan_out[2]),
    .hit_data   (part_hit_data[2]),
    .hit_valid  (part_hit_valid[2]),
    .hit_ready  (part_hit_ready[2]),
    .cand_data  (cand_data[2]),
    .cand_valid (cand_valid[2]),
    .cand_ready (cand_ready[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_write  (cfg_write[2]),
    .cfg_addr   (cfg_addr[2]),
    .cfg_wdata  (cfg_wdata[2]),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[2])
  );

  trg_matcher u_matcher3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (matcher_scan_in[3]),
    .scan_out   (matcher_scan_out[3]),
    .hit_data   (part_hit_data[3]),
    .hit_valid  (part_hit_valid[3]),
    .hit_ready  (part_hit_ready[3]),
    .cand_data  (cand_data[3]),
    .cand_valid (cand_valid[3]),
    .cand_ready (cand_ready[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_write  (cfg_write[3]),
    .cfg_addr   (cfg_addr[3]),
    .cfg_wdata  (cfg_wdata[3]),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[3])
  );

  // merger, window and records
  logic             close_allowed;
  logic             close;
  logic             step;
  logic [3:0]       passed;
  logic             clear;
  logic [15:0]      close_tick;
  logic [3:0]       taken;
  logic [1:0]       record_valid;
  logic [1:0][63:0] record_data;

  trg_merger u_merger (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cand_data        (cand_data),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .enabled          (enabled),
    .joined           (joined),
    .stream_join_tick (stream_join_tick),
    .join_tick        (join_tick),
    .join_set         (join_set),
    .join_missing     (join_missing),
    .close_allowed    (close_allowed),
    .close            (close),
    .step             (step),
    .passed           (passed),
    .clear            (clear),
    .close_tick       (close_tick),
    .taken            (taken),
    .end_valid        (end_valid),
    .end_tick         (end_tick),
    .next_valid       (next_valid),
    .next_tick        (next_tick),
    .record_valid     (record_valid),
    .record_data      (record_data)
  );

  trg_window u_window (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .close         (close),
    .step          (step),
    .passed        (passed),
    .clear         (clear),
    .close_tick    (close_tick),
    .taken         (taken),
    .close_allowed (close_allowed),
    .window_length (window_length),
    .threshold     (threshold),
    .triggers      (triggers),
    .tp_data       (tp_data),
    .tp_valid      (tp_valid),
    .tp_ready      (tp_ready)
  );

  logic [1:0]       rec_enable;
  logic [1:0]       rec_write;
  logic [1:0][7:0]  rec_addr;
  logic [1:0][63:0] rec_wdata;
  logic [1:0][63:0] rec_rdata;

  trg_records u_records (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .record_valid (record_valid),
    .record_data  (record_data),
    .dump_start   (dump_start),
    .dump_running (dump_running),
    .stored       (records_stored),
    .missed       (records_missed),
    .sram_enable  (rec_enable),
    .sram_write   (rec_write),
    .sram_addr    (rec_addr),
    .sram_wdata   (rec_wdata),
    .sram_rdata   (rec_rdata),
    .rec_data     (rec_data),
    .rec_valid    (rec_valid),
    .rec_last     (rec_last),
    .rec_ready    (rec_ready)
  );

  trg_sram_1p_256x64 u_rec_sram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rec_enable[0]),
    .write   (rec_write[0]),
    .addr    (rec_addr[0]),
    .wdata   (rec_wdata[0]),
    .rdata   (rec_rdata[0])
  );

  trg_sram_1p_256x64 u_rec_sram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (rec_enable[1]),
    .write   (rec_write[1]),
    .addr    (rec_addr[1]),
    .wdata   (rec_wdata[1]),
    .rdata   (rec_rdata[1])
  );

endmodule
