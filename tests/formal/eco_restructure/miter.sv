module align_control_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ctrl_write,
  input  logic [3:0]       ctrl_value,
  input  logic [3:0]       port_valid,
  input  logic [3:0][15:0] port_tick,
  input  logic [3:0]       last_new,
  input  logic [3:0][15:0] last_tick,
  input  logic [3:0][15:0] next_tick,
  input  logic [3:0][8:0]  discarded
);

  logic [3:0]       reference_enabled;
  logic [3:0]       reference_keep;
  logic [3:0]       reference_joining;
  logic [3:0]       reference_flush;
  logic [15:0]      reference_release_tick;
  logic             reference_release_valid;
  logic [3:0]       reference_joined;
  logic [3:0][15:0] reference_stream_join_tick;
  logic [15:0]      reference_join_tick;
  logic             reference_join_set;
  logic             reference_join_missing;
  logic [15:0]      reference_discarded_total;

  logic [3:0]       restructured_enabled;
  logic [3:0]       restructured_keep;
  logic [3:0]       restructured_joining;
  logic [3:0]       restructured_flush;
  logic [15:0]      restructured_release_tick;
  logic             restructured_release_valid;
  logic [3:0]       restructured_joined;
  logic [3:0][15:0] restructured_stream_join_tick;
  logic [15:0]      restructured_join_tick;
  logic             restructured_join_set;
  logic             restructured_join_missing;
  logic [15:0]      restructured_discarded_total;

  trg_align_control_reference u_reference (
    .clk, .rst_n, .scan_en, .ctrl_write, .ctrl_value, .port_valid, .port_tick, .last_new, .last_tick,
    .next_tick, .discarded,
    .enabled          (reference_enabled),
    .keep             (reference_keep),
    .joining          (reference_joining),
    .flush            (reference_flush),
    .release_tick     (reference_release_tick),
    .release_valid    (reference_release_valid),
    .joined           (reference_joined),
    .stream_join_tick (reference_stream_join_tick),
    .join_tick        (reference_join_tick),
    .join_set         (reference_join_set),
    .join_missing     (reference_join_missing),
    .discarded_total  (reference_discarded_total)
  );

  trg_align_control u_restructured (
    .clk, .rst_n, .scan_en, .ctrl_write, .ctrl_value, .port_valid, .port_tick, .last_new, .last_tick,
    .next_tick, .discarded,
    .enabled          (restructured_enabled),
    .keep             (restructured_keep),
    .joining          (restructured_joining),
    .flush            (restructured_flush),
    .release_tick     (restructured_release_tick),
    .release_valid    (restructured_release_valid),
    .joined           (restructured_joined),
    .stream_join_tick (restructured_stream_join_tick),
    .join_tick        (restructured_join_tick),
    .join_set         (restructured_join_set),
    .join_missing     (restructured_join_missing),
    .discarded_total  (restructured_discarded_total)
  );

  // reset in the first cycle, free afterwards
  logic first_cycle = 1'b1;

  always @(posedge clk) first_cycle <= 1'b0;

  // scan_en opens every clock gate for shift, while the netlist's flops take scan data, so the
  // function is compared with it low
  always @* begin
    assume (!scan_en);
    if (first_cycle) assume (!rst_n);
  end

  // outputs
  always @* begin
    assert (reference_enabled == restructured_enabled);
    assert (reference_keep == restructured_keep);
    assert (reference_joining == restructured_joining);
    assert (reference_flush == restructured_flush);
    assert (reference_release_tick == restructured_release_tick);
    assert (reference_release_valid == restructured_release_valid);
    assert (reference_joined == restructured_joined);
    assert (reference_stream_join_tick == restructured_stream_join_tick);
    assert (reference_join_tick == restructured_join_tick);
    assert (reference_join_set == restructured_join_set);
    assert (reference_join_missing == restructured_join_missing);
    assert (reference_discarded_total == restructured_discarded_total);
  end

  // registers and clock gate latches
  always @* begin
    assert (u_reference.latest_kept == u_restructured.latest_kept);
    assert (u_reference.received_before == u_restructured.received_before);
    assert (u_reference.waiting == u_restructured.waiting);
    assert (u_reference.join_previous == u_restructured.join_previous);
    assert (u_reference.bound == u_restructured.bound);
    assert (u_reference.bound_valid == u_restructured.bound_valid);
    assert (u_reference.bound_stale == u_restructured.bound_stale);
    assert (u_reference.discarded_sum == u_restructured.discarded_sum);
  end

  for (genvar s = 0; s < 4; s++) begin : g_stream
    always @* begin
      assert (u_reference.g_stream_join[s].value == u_restructured.g_stream_join[s].value);
      assert (u_reference.g_stream_join[s].u_gate.u_gate.enable
              == u_restructured.g_stream_join[s].u_gate.u_gate.enable);
    end
  end

  // a waiting stream is enabled, so a stream given a join tick is not waiting
  always @* begin
    assert ((u_reference.waiting & ~u_reference.enabled) == 4'd0);
  end

endmodule
