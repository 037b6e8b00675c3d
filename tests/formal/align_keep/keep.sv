module keep_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ctrl_write,
  input  logic [3:0]       ctrl_value,
  input  logic [3:0]       port_valid,
  input  logic [3:0][15:0] port_tick,
  input  logic [3:0]       last_new,
  input  logic [3:0][15:0] last_tick,
  input  logic [3:0]       taking,
  input  logic [3:0][8:0]  discarded,
  input  logic [3:0][15:0] cap
);

  logic [3:0] keep;
  logic [3:0] enabled;
  logic [3:0] joined;
  logic [3:0] joining;

  // keep is an output that the stream control does not read, so the changed copy keeps the original's state,
  // and the original's keep can be formed from the same outputs
  trg_align_control_changed u_changed (
    .clk, .rst_n, .scan_en, .ctrl_write, .ctrl_value, .port_valid, .port_tick, .last_new, .last_tick, .taking,
    .discarded, .cap, .keep, .enabled, .joined, .joining,
    .flush (), .release_tick (), .release_valid (), .release_known (), .floor_ready (), .following (), .holding (),
    .stream_join_tick (), .join_tick (), .join_set (), .join_missing (), .discarded_total ()
  );

  // reset in the first cycle, free afterwards
  logic first_cycle = 1'b1;

  always @(posedge clk) first_cycle <= 1'b0;

  always @* begin
    if (first_cycle) assume (!rst_n);
  end

  // each aligner reads keep only beside its own port_valid
  always @* begin
    if (!first_cycle) begin
      assert ((port_valid & keep) == (port_valid & enabled & (joined | joining)));
    end
  end

endmodule
