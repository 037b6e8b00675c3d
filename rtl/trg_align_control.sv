module trg_align_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             ctrl_write,
  input  logic [3:0]       ctrl_value,
  output logic [3:0]       enabled,

  input  logic [3:0]       port_valid,
  input  logic [3:0][15:0] port_tick,
  input  logic [3:0]       last_new,
  input  logic [3:0][15:0] last_tick,
  input  logic [3:0]       taking,
  input  logic [3:0][8:0]  discarded,
  input  logic [3:0][15:0] cap,
  output logic [3:0]       keep,
  output logic [3:0]       joining,
  output logic [3:0]       flush,
  output logic [15:0]      release_tick,
  output logic             release_valid,
  output logic             release_known,
  output logic             release_steady,
  output logic [3:0]       floor_ready,
  output logic [3:0]       following,
  output logic [3:0]       holding,

  output logic [3:0]       joined,
  output logic [3:0][15:0] stream_join_tick,
  output logic [15:0]      join_tick,
  output logic             join_set,
  output logic             join_missing,
  output logic [15:0]      discarded_total
);

  // a is later than b when (a - b) mod 2^16 lies from 1 to 32767; the borrow into bit 15 comes
  // from a compare of the low bits in five groups of three, so that no carry ripples
  function automatic logic later(input logic [15:0] a, input logic [15:0] b);
    logic [4:0] group_below;
    logic [4:1] group_equal;
    logic       below;
    group_below[0] = a[2:0] < b[2:0];
    for (int g = 1; g < 5; g++) begin
      group_below[g] = a[3*g +: 3] < b[3*g +: 3];
      group_equal[g] = a[3*g +: 3] == b[3*g +: 3];
    end
    below = group_below[4]
          | (group_equal[4] & group_below[3])
          | (group_equal[4] & group_equal[3] & group_below[2])
          | (group_equal[4] & group_equal[3] & group_equal[2] & group_below[1])
          | (group_equal[4] & group_equal[3] & group_equal[2] & group_equal[1] & group_below[0]);
    return (a != b) & ~(a[15] ^ b[15] ^ below);
  endfunction

  // a has reached b when it is b or later than b, so of two ticks 32,768 apart neither has
  // reached the other
  function automatic logic has_reached(input logic [15:0] a, input logic [15:0] b);
    logic [4:0] group_below;
    logic [4:1] group_equal;
    logic       below;
    group_below[0] = a[2:0] < b[2:0];
    for (int g = 1; g < 5; g++) begin
      group_below[g] = a[3*g +: 3] < b[3*g +: 3];
      group_equal[g] = a[3*g +: 3] == b[3*g +: 3];
    end
    below = group_below[4]
          | (group_equal[4] & group_below[3])
          | (group_equal[4] & group_equal[3] & group_below[2])
          | (group_equal[4] & group_equal[3] & group_equal[2] & group_below[1])
          | (group_equal[4] & group_equal[3] & group_equal[2] & group_equal[1] & group_below[0]);
    return ~(a[15] ^ b[15] ^ below);
  endfunction

  logic [3:0]  waiting;
  logic [15:0] join_previous;

  // join tick of a write, one later than the latest tick received since reset
  logic [15:0]      latest_kept;
  logic             received_before;
  logic [3:0]       ahead;
  logic [3:0][15:0] last_following;
  logic [1:0]       pair_second;
  logic [1:0]       pair_valid;
  logic [1:0][15:0] pair_tick;
  logic [1:0][15:0] pair_following;
  logic             arrived_high;
  logic             arrived_later;
  logic [15:0]      arrived_tick;
  logic [15:0]      arrived_following;
  logic [15:0]      latest;
  logic [15:0]      latest_next;
  logic             received;

  // The held tick moves only to a later word, so the last word of a stream that was away for half
  // the tick period cannot pull it back. Words are first compared with the held tick, and those
  // ahead of it lie within half the period of each other, so the pairs below always agree.
  for (genvar s = 0; s < 4; s++) begin : g_ahead
    assign ahead[s] = last_new[s] & (~received_before | later(last_tick[s], latest_kept));
    assign last_following[s] = last_tick[s] + 1'b1;
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign pair_second[p] = ahead[2*p+1] & (~ahead[2*p] | later(last_tick[2*p+1], last_tick[2*p]));
    assign pair_valid[p] = ahead[2*p] | ahead[2*p+1];
    assign pair_tick[p] = pair_second[p] ? last_tick[2*p+1] : last_tick[2*p];
    assign pair_following[p] = pair_second[p] ? last_following[2*p+1] : last_following[2*p];
  end

  assign arrived_high = pair_valid[1] & (~pair_valid[0] | later(pair_tick[1], pair_tick[0]));
  assign arrived_later = |pair_valid;
  assign arrived_tick = arrived_high ? pair_tick[1] : pair_tick[0];
  assign arrived_following = arrived_high ? pair_following[1] : pair_following[0];

  assign latest = arrived_later ? arrived_tick : latest_kept;
  assign latest_next = arrived_later ? arrived_following : latest_kept + 1'b1;
  assign received = received_before | arrived_later;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_kept <= '0;
      received_before <= 1'b0;
    end else if (arrived_later) begin
      latest_kept <= arrived_tick;
      received_before <= 1'b1;
    end
  end

  // A stream enabled while nothing had been received has no join tick, and is neither waiting
  // nor joined. The first word that such a stream presents sets the join tick, and words of
  // other such streams presented in that same cycle join with it.
  logic [15:0] first_tick;
  logic [15:0] first_previous;
  logic [3:0]  waiting_first;
  logic [3:0]  first_candidates;

  assign waiting_first = enabled & ~joined & ~waiting;
  assign first_candidates = port_valid & waiting_first;
  assign join_missing = |waiting_first;

  always_comb begin
    first_tick = port_tick[3];
    first_previous = port_tick[3] - 1'b1;
    for (int s = 2; s >= 0; s--) begin
      if (first_candidates[s]) begin
        first_tick = port_tick[s];
        first_previous = port_tick[s] - 1'b1;
      end
    end
  end

  // word classes
  for (genvar s = 0; s < 4; s++) begin : g_class
    assign joining[s] = first_candidates[s]
                      | (port_valid[s] & waiting[s] & has_reached(port_tick[s], stream_join_tick[s]));
    assign keep[s] = port_valid[s] & enabled[s] & (joined[s] | joining[s]);
  end

  // enables, joins and flushes
  logic [3:0] newly;
  logic [3:0] dropped;

  assign newly = ctrl_value & ~enabled;
  assign dropped = enabled & ~ctrl_value;
  assign flush = {4{ctrl_write}} & dropped;

  // A stream's join tick is the tick that it waits for, and once it joins the tick of its first
  // word. A write gives its join tick only to the streams that it enables.
  logic        write_join;
  logic        first_join;
  logic [15:0] join_next;
  logic [3:0]  join_given;

  assign write_join = ctrl_write & (|newly) & received;
  assign first_join = |first_candidates;
  assign join_next = write_join ? latest_next : first_tick;
  assign join_given = ({4{write_join}} & newly) | ({4{first_join}} & waiting_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= '0;
      waiting <= '0;
      joined <= '0;
    end else if (ctrl_write) begin
      enabled <= ctrl_value;
      waiting <= (waiting | join_given) & ~joining & ctrl_value;
      joined <= (joined | joining) & ctrl_value & ~newly;
    end else begin
      waiting <= (waiting | join_given) & ~joining;
      joined <= joined | joining;
    end
  end

  // While the gate is open, joining equals ~join_given | first_candidates, since a stream given a
  // join tick is never waiting. The value is selected by that, which keeps the join compare out of
  // its data path. A gate opened by scan_en alone now loads port_tick in place of join_next, which
  // only test mode sees.
  for (genvar s = 0; s < 4; s++) begin : g_stream_join
    logic        join_clk;
    logic [15:0] value;

    trg_clock_gate u_gate (
      .clk         (clk),
      .enable      (joining[s] | join_given[s]),
      .test_enable (scan_en),
      .gated_clk   (join_clk)
    );

    always_ff @(posedge join_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (~join_given[s] | first_candidates[s]) begin
        value <= port_tick[s];
      end else begin
        value <= join_next;
      end
    end

    assign stream_join_tick[s] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_tick <= '0;
      join_previous <= '0;
      join_set <= 1'b0;
    end else if (write_join) begin
      join_tick <= latest_next;
      join_previous <= latest;
      join_set <= 1'b1;
    end else if (first_join) begin
      join_tick <= first_tick;
      join_previous <= first_previous;
      join_set <= 1'b1;
    end
  end

  // release tick, the slowest tick started by the streams that take part; the bounds are stale
  // in the cycle after a write or after the first join sets the join tick, so nothing is
  // released from them then. A waiting stream's held bound is the tick before its own join tick,
  // which join_previous holds in the stream's first cycle of waiting, whichever join gave it.
  // It is loaded then, also when the bound is already valid because the stream took its first
  // word in the cycle of the first join, and held after, so that a write for other streams
  // does not move it.
  logic [3:0][15:0] bound;
  logic [3:0][15:0] bound_held;
  logic [3:0]       hold;
  logic [3:0]       past_cap;
  logic [3:0]       advances;
  logic [3:0]       forward;
  logic [3:0]       excursion;
  logic             excursion_any;
  logic [3:0]       bound_valid;
  logic [3:0]       first_taking;
  logic [3:0]       bound_follows;
  logic             first_stale;
  logic             release_ready;
  logic             selected_apart;
  logic             bound_stale;
  logic [3:0]       slowest_select;

  // A stream without a join tick joins at the first word that it presents, so that word's tick
  // bounds the stream from the cycle that it is taken, as for a joined stream. A waiting stream's
  // bound takes each word's tick as it is taken too, without the compare with its join tick on the
  // hit port's path, which missed the clock: a word that turns out not to join is an excursion for
  // its one cycle at the port, in which nothing is released, and the bound returns to the tick
  // before the join tick as the word is discarded.
  assign first_taking = taking & ((waiting_first & ~port_valid) | waiting);
  assign bound_follows = joined | joining | first_taking;

  // The bound of a stream without a join tick is valid only from the cycle after its first word
  // is taken, and the bound of a stream left waiting by a first join only two cycles after the
  // join, so no release is computed in either cycle.
  assign first_stale = (|(waiting_first & first_taking)) | (first_join & (|(waiting_first & ~first_candidates)));
  assign release_ready = (|bound_valid) & ~bound_stale & (|slowest_select) & ~selected_apart;

  // A bound that follows its stream is the tick of the stream's port register, which holds the
  // last word taken, so the hit port's path ends in the aligner; other bounds are held here. A
  // joined stream whose port holds an excursion is parked at its held bound until it takes its
  // next word, so that a stream that goes quiet after an order error holds nothing back.
  logic [3:0] parked;
  logic [3:0] parking;
  logic [3:0] waited;

  assign parking = (excursion | parked) & ~taking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_held <= '0;
      following <= '0;
      parked <= '0;
      waited <= '0;
      bound_valid <= '0;
      bound_stale <= 1'b0;
    end else begin
      bound_stale <= ctrl_write | (first_join & (|(waiting_first & ~first_candidates)));
      waited <= waiting;
      for (int s = 0; s < 4; s++) begin
        following[s] <= bound_follows[s] & ~hold[s] & ~parking[s];
        parked[s] <= parking[s] & enabled[s];
        if (!bound_valid[s]) begin
          bound_held[s] <= join_previous;
        end else if (hold[s] || (following[s] && advances[s])) begin
          bound_held[s] <= bound[s];
        end else if (waiting[s] && !waited[s]) begin
          bound_held[s] <= join_previous;
        end
        bound_valid[s] <= enabled[s] & (bound_follows[s] | (waiting[s] & join_set));
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_bound
    assign bound[s] = following[s] ? port_tick[s] : bound_held[s];
  end

  // A stream whose latest tick lies half the tick period or more past its floor, which its aligner
  // keeps, is held: its bound stays, it counts as having started only the ticks up to half a
  // period past the floor (the cap), and it takes no word until the floor has moved on. Each
  // compare of a released word with the release tick, and of two bounds, then lies within half
  // the period. A bound moves only while it is not held, by less than half the period, so it never
  // lies a whole period past the floor, and the word taken in the cycle that the hold starts waits
  // in its queue until it lies within the cap. The cap is a cycle old, which only lowers it, and it
  // is used once the stream's bound has been in the release tick that it was made from.
  //
  // Only a forward move holds: a word that joins, or a joined stream's word of a later tick than
  // its held bound, which takes each forward move, also one that holds, and so is the latest tick
  // that the stream has started. A discarded word or an order error (an earlier tick, or one
  // 32,768 on) would read as half a period past the floor, so such a word is an excursion instead:
  // the release tick made in its cycle at the port releases nothing, and the floors do not move to
  // it (release_steady low). The bounds are capped for the release tick without the forward test,
  // which keeps that test off the release path, as no release tick made in an excursion's cycle is
  // used.
  logic [3:0]       bound_before;
  logic [3:0][15:0] capped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_ready <= '0;
      bound_before <= '0;
      holding <= '0;
    end else begin
      floor_ready <= bound_valid & bound_before & {4{release_known}};
      bound_before <= bound_valid;
      holding <= hold;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_hold
    assign advances[s] = joining[s] | (joined[s] & later(bound[s], bound_held[s]));
    assign forward[s] = ~following[s] | advances[s];
    assign excursion[s] = following[s] & bound_valid[s] & ~advances[s] & (bound[s] != bound_held[s]);

    assign past_cap[s] = floor_ready[s] & later(bound[s], cap[s]);
    assign hold[s] = past_cap[s] & forward[s];
    assign capped[s] = past_cap[s] ? cap[s] : bound[s];
  end

  assign excursion_any = |excursion;

  // Bounds 32,768 apart are all selected, and then no tick has been reached by every stream, so
  // nothing is released until the selected bounds agree. Two selected bounds that differ lie
  // exactly 32,768 apart, so the agreement is found from the pairs' half-period compares, which run
  // beside the pairs' order compares and take the selected bounds' reduction off the release path.
  // The release tick, from which the floors start, is then the lowest-numbered selected stream's
  // bound, as the merger moves to the lower-numbered module's of two join ticks 32,768 apart.
  logic [15:0] slowest_first;
  logic        slowest_found;

  always_comb begin
    slowest_first = '0;
    slowest_found = 1'b0;
    selected_apart = 1'b0;
    for (int i = 0; i < 4; i++) begin
      slowest_select[i] = bound_valid[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && bound_valid[j] && later(capped[i], capped[j])) begin
          slowest_select[i] = 1'b0;
        end
      end
      if (slowest_select[i] && !slowest_found) begin
        slowest_first = capped[i];
        slowest_found = 1'b1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (slowest_select[i] && slowest_select[j] && (capped[i] ^ capped[j]) == 16'h8000) begin
          selected_apart = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_tick <= '0;
      release_valid <= 1'b0;
      release_known <= 1'b0;
      release_steady <= 1'b0;
    end else begin
      release_tick <= slowest_first;
      release_valid <= release_ready & ~first_stale & ~excursion_any;
      release_known <= |bound_valid;
      release_steady <= ~excursion_any;
    end
  end

  // discarded words, saturating
  logic [10:0] discarded_sum;
  logic [16:0] discarded_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded_sum <= '0;
    end else begin
      discarded_sum <= 11'(discarded[0]) + 11'(discarded[1]) + 11'(discarded[2]) + 11'(discarded[3]);
    end
  end

  assign discarded_next = 17'(discarded_total) + 17'(discarded_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded_total <= '0;
    end else if (discarded_next[16]) begin
      discarded_total <= 16'hffff;
    end else begin
      discarded_total <= discarded_next[15:0];
    end
  end

endmodule
