module trg_matcher #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [47:0] hit_data,
  input  logic        hit_valid,
  output logic        hit_ready,
  output logic [63:0] cand_data,
  output logic        cand_valid,
  input  logic        cand_ready,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [10:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  // a channel has four segments at most, so lanes beyond four stay out
  localparam int LANE_COUNT = (LANES < 4) ? LANES : 4;

  // chains are stitched after placement
  assign scan_out = 4'd0;

  logic sync_rst_n;

  trg_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n)
  );

  // stage control
  logic hold3;
  logic wait1;
  logic load1;
  logic load2;
  logic load3;

  assign load1 = ~hold3 & ~wait1;
  assign load2 = ~hold3;
  assign load3 = ~hold3;

  // configuration
  logic [639:0] dead;
  logic [11:0]  threshold_c;
  logic [11:0]  threshold_u;
  logic [11:0]  threshold_v;
  logic [7:0]   frame_height;
  logic         table_request;
  logic         slot_valid;
  logic         slot_write;
  logic         slot_plane_v;
  logic [7:0]   slot_index;
  logic [63:0]  slot_wdata;
  logic         read_return;
  logic [63:0]  utable_entry;
  logic [63:0]  vtable_entry;
  logic         word_arrived;
  logic [1:0]   order_errors;
  logic [2:0]   candidates;
  logic         clear_done;

  trg_part_cfg u_cfg (
    .clk             (clk),
    .rst_n           (sync_rst_n),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .dead            (dead),
    .threshold_c     (threshold_c),
    .threshold_u     (threshold_u),
    .threshold_v     (threshold_v),
    .frame_height    (frame_height),
    .table_request   (table_request),
    .load1           (load1),
    .load2           (load2),
    .slot_valid      (slot_valid),
    .slot_write      (slot_write),
    .slot_plane_v    (slot_plane_v),
    .slot_index      (slot_index),
    .slot_wdata      (slot_wdata),
    .read_return     (read_return),
    .utable_entry    (utable_entry),
    .vtable_entry    (vtable_entry),
    .word_arrived    (word_arrived),
    .order_errors    (order_errors),
    .candidates      (candidates),
    .vote_clear_done (clear_done)
  );

  // p0 and p1
  logic        allow;
  logic        p1_valid;
  logic [15:0] p1_tick;
  logic [9:0]  p1_channel;
  logic [4:0]  p1_peak;
  logic        p1_end;
  logic        p1_join;
  logic        p1_is_hit;
  logic        p1_induction;
  logic        p1_plane_v;
  logic [7:0]  p1_index;
  logic        p1_channel_invalid;

  trg_intake u_intake (
    .clk                (clk),
    .rst_n              (sync_rst_n),
    .scan_en            (scan_en),
    .hit_data           (hit_data),
    .hit_valid          (hit_valid),
    .hit_ready          (hit_ready),
    .threshold_c        (threshold_c),
    .threshold_u        (threshold_u),
    .threshold_v        (threshold_v),
    .vote_clear_done    (clear_done),
    .load1              (load1),
    .admit_enable       (clear_done & ~table_request),
    .word_arrived       (word_arrived),
    .p1_valid           (p1_valid),
    .p1_tick            (p1_tick),
    .p1_channel         (p1_channel),
    .p1_peak            (p1_peak),
    .p1_end             (p1_end),
    .p1_join            (p1_join),
    .p1_is_hit          (p1_is_hit),
    .p1_induction       (p1_induction),
    .p1_plane_v         (p1_plane_v),
    .p1_index           (p1_index),
    .p1_channel_invalid (p1_channel_invalid)
  );

  // p2 and p3: segment tables and lane assignment
  logic                  s2_valid;
  logic                  s2_induction;
  logic                  s2_plane_v;
  logic [7:0]            s2_index;
  logic [15:0]           s2_tick;
  logic                  s3_valid;
  logic [15:0]           s3_tick;
  logic [9:0]            s3_channel;
  logic [4:0]            s3_peak;
  logic                  s3_end;
  logic                  s3_join;
  logic                  s3_is_hit;
  logic                  s3_induction;
  logic                  s3_plane_v;
  logic [7:0]            s3_index;
  logic                  s3_channel_invalid;
  logic [19:0]           s3_rank_votes;
  logic                  issue3;
  logic                  first3;
  logic                  last3;
  logic                  output3;
  logic                  close3;
  logic                  fresh3;
  logic                  discard3;
  logic [LANE_COUNT-1:0] s4_lane_valid;
  logic [1:0]            s4_lane_slot [LANE_COUNT];
  logic                  s4_lane_face [LANE_COUNT];
  logic [6:0]            s4_lane_first [LANE_COUNT];
  logic [6:0]            s4_lane_last [LANE_COUNT];

  trg_expander #(
    .LANE_COUNT (LANE_COUNT)
  ) u_expander (
    .clk                (clk),
    .rst_n              (sync_rst_n),
    .scan_en            (scan_en),
    .load2              (load2),
    .wait1              (wait1),
    .p1_valid           (p1_valid),
    .p1_tick            (p1_tick),
    .p1_channel         (p1_channel),
    .p1_peak            (p1_peak),
    .p1_end             (p1_end),
    .p1_join            (p1_join),
    .p1_is_hit          (p1_is_hit),
    .p1_induction       (p1_induction),
    .p1_plane_v         (p1_plane_v),
    .p1_index           (p1_index),
    .p1_channel_invalid (p1_channel_invalid),
    .dead               (dead),
    .slot_valid         (slot_valid),
    .slot_write         (slot_write),
    .slot_plane_v       (slot_plane_v),
    .slot_index         (slot_index),
    .slot_wdata         (slot_wdata),
    .read_return        (read_return),
    .utable_entry       (utable_entry),
    .vtable_entry       (vtable_entry),
    .s2_valid           (s2_valid),
    .s2_induction       (s2_induction),
    .s2_plane_v         (s2_plane_v),
    .s2_index           (s2_index),
    .s2_tick            (s2_tick),
    .s3_valid           (s3_valid),
    .s3_tick            (s3_tick),
    .s3_channel         (s3_channel),
    .s3_peak            (s3_peak),
    .s3_end             (s3_end),
    .s3_join            (s3_join),
    .s3_is_hit          (s3_is_hit),
    .s3_induction       (s3_induction),
    .s3_plane_v         (s3_plane_v),
    .s3_index           (s3_index),
    .s3_channel_invalid (s3_channel_invalid),
    .s3_rank_votes      (s3_rank_votes),
    .close3             (close3),
    .fresh3             (fresh3),
    .discard3           (discard3),
    .allow              (allow),
    .hold3              (hold3),
    .issue3             (issue3),
    .first3             (first3),
    .last3              (last3),
    .output3            (output3),
    .s4_lane_valid      (s4_lane_valid),
    .s4_lane_slot       (s4_lane_slot),
    .s4_lane_face       (s4_lane_face),
    .s4_lane_first      (s4_lane_first),
    .s4_lane_last       (s4_lane_last)
  );

  // p4: ordering point
  logic [15:0]  s3_tick_now;
  logic         s5_valid;
  logic         s5_first;
  logic [15:0]  s5_tick;
  logic         s5_close;
  logic         s5_fresh;
  logic         s5_end;
  logic [4:0]   s5_peak;
  logic         s5_may_output;
  logic [119:0] face_accepted [2];
  logic [119:0] face_assisted [2];
  logic         s6_pair_gave;
  logic         s7_pair_valid;
  logic [7:0]   s7_pair_channel;
  logic         s7_pair_face;
  logic [6:0]   s7_pair_first;
  logic [15:0]  s7_pair_mask;
  logic         s7_pair_more;
  logic         s7_pair_assist;

  trg_hit_window u_window (
    .clk                (clk),
    .rst_n              (sync_rst_n),
    .scan_en            (scan_en),
    .load3              (load3),
    .s2_tick            (s2_tick),
    .issue3             (issue3),
    .first3             (first3),
    .last3              (last3),
    .s3_tick            (s3_tick),
    .s3_channel         (s3_channel),
    .s3_peak            (s3_peak),
    .s3_end             (s3_end),
    .s3_join            (s3_join),
    .s3_is_hit          (s3_is_hit),
    .s3_induction       (s3_induction),
    .s3_plane_v         (s3_plane_v),
    .s3_index           (s3_index),
    .s3_channel_invalid (s3_channel_invalid),
    .output3            (output3),
    .dead               (dead),
    .frame_height       (frame_height),
    .s3_tick_now        (s3_tick_now),
    .order_errors       (order_errors),
    .close3             (close3),
    .fresh3             (fresh3),
    .discard3           (discard3),
    .s5_valid           (s5_valid),
    .s5_first           (s5_first),
    .s5_tick            (s5_tick),
    .s5_close           (s5_close),
    .s5_fresh           (s5_fresh),
    .s5_end             (s5_end),
    .s5_peak            (s5_peak),
    .s5_may_output      (s5_may_output),
    .s5_accepted        (face_accepted),
    .s5_assisted        (face_assisted),
    .s6_pair_gave       (s6_pair_gave),
    .s7_pair_valid      (s7_pair_valid),
    .s7_pair_channel    (s7_pair_channel),
    .s7_pair_face       (s7_pair_face),
    .s7_pair_first      (s7_pair_first),
    .s7_pair_mask       (s7_pair_mask),
    .s7_pair_more       (s7_pair_more),
    .s7_pair_assist     (s7_pair_assist)
  );

  // p5: each lane takes its segment's span of its face
  logic [LANE_COUNT-1:0] s6_gave;
  logic [1:0]            s6_slot [LANE_COUNT];
  logic [LANE_COUNT-1:0] s7_lane_valid;
  logic [1:0]            s7_lane_slot [LANE_COUNT];
  logic                  s7_lane_face [LANE_COUNT];
  logic [6:0]            s7_lane_first [LANE_COUNT];
  logic [15:0]           s7_lane_mask [LANE_COUNT];
  logic                  s7_lane_more [LANE_COUNT];
  logic                  s7_lane_assist [LANE_COUNT];

  for (genvar k = 0; k < LANE_COUNT; k++) begin : g_lane
    trg_lane u_lane (
      .clk             (clk),
      .rst_n           (sync_rst_n),
      .scan_en         (scan_en),
      .s4_valid        (s4_lane_valid[k]),
      .s4_slot         (s4_lane_slot[k]),
      .s4_face         (s4_lane_face[k]),
      .s4_first        (s4_lane_first[k]),
      .s4_last         (s4_lane_last[k]),
      .face_accepted   (face_accepted),
      .face_assisted   (face_assisted),
      .s6_gave         (s6_gave[k]),
      .s6_slot         (s6_slot[k]),
      .s7_valid        (s7_lane_valid[k]),
      .s7_slot         (s7_lane_slot[k]),
      .s7_face         (s7_lane_face[k]),
      .s7_first        (s7_lane_first[k]),
      .s7_mask         (s7_lane_mask[k]),
      .s7_more         (s7_lane_more[k]),
      .s7_assist       (s7_lane_assist[k])
    );
  end

  // votes
  logic [19:0] s7_votes;
  logic [15:0] s7_tick;
  logic        s7_plane_v;
  logic [7:0]  s7_index;

  trg_scorer #(
    .LANE_COUNT (LANE_COUNT)
  ) u_scorer (
    .clk           (clk),
    .rst_n         (sync_rst_n),
    .scan_en       (scan_en),
    .clear_done    (clear_done),
    .load2         (load2),
    .load3         (load3),
    .p1_valid      (p1_valid),
    .p1_induction  (p1_induction),
    .p1_plane_v    (p1_plane_v),
    .p1_index      (p1_index),
    .wait1         (wait1),
    .s2_valid      (s2_valid),
    .s2_induction  (s2_induction),
    .s2_plane_v    (s2_plane_v),
    .s2_index      (s2_index),
    .s3_valid      (s3_valid),
    .s3_induction  (s3_induction),
    .s3_plane_v    (s3_plane_v),
    .s3_index      (s3_index),
    .s3_tick_now   (s3_tick_now),
    .s3_rank_votes (s3_rank_votes),
    .issue3        (issue3),
    .fresh3        (fresh3),
    .discard3      (discard3),
    .first3        (first3),
    .last3         (last3),
    .s5_tick       (s5_tick),
    .s6_gave       (s6_gave),
    .s6_slot       (s6_slot),
    .s7_votes      (s7_votes),
    .s7_tick       (s7_tick),
    .s7_plane_v    (s7_plane_v),
    .s7_index      (s7_index)
  );

  // p6: candidates and markers to the port
  trg_emitter #(
    .LANE_COUNT (LANE_COUNT)
  ) u_emitter (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .cand_data      (cand_data),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .reserve        (issue3 & output3),
    .allow          (allow),
    .s5_valid       (s5_valid),
    .s5_first       (s5_first),
    .s5_close       (s5_close),
    .s5_fresh       (s5_fresh),
    .s5_end         (s5_end),
    .s5_peak        (s5_peak),
    .s5_may_output  (s5_may_output),
    .s6_gave        (s6_gave),
    .s6_pair_gave   (s6_pair_gave),
    .s7_lane_valid  (s7_lane_valid),
    .s7_lane_slot   (s7_lane_slot),
    .s7_lane_face   (s7_lane_face),
    .s7_lane_first  (s7_lane_first),
    .s7_lane_mask   (s7_lane_mask),
    .s7_lane_more   (s7_lane_more),
    .s7_lane_assist (s7_lane_assist),
    .s7_votes       (s7_votes),
    .s7_tick        (s7_tick),
    .s7_plane_v     (s7_plane_v),
    .s7_index       (s7_index),
    .s7_pair_valid   (s7_pair_valid),
    .s7_pair_channel (s7_pair_channel),
    .s7_pair_face    (s7_pair_face),
    .s7_pair_first   (s7_pair_first),
    .s7_pair_mask    (s7_pair_mask),
    .s7_pair_more    (s7_pair_more),
    .s7_pair_assist  (s7_pair_assist),
    .candidates     (candidates)
  );

endmodule
