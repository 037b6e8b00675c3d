`timescale 1ns/1ps

module trg_top_rec_monitor (
  input  logic        clk,
  input  logic        judge,
  input  logic        core_reset,
  input  logic [63:0] rec_data,
  input  logic        rec_valid,
  input  logic        rec_last,
  input  logic        rec_ready,
  input  int          armed,
  output int          done,
  output int          failures
);

  localparam int DEPTH = 32768;

  localparam logic [3:0] KIND_RECORD = 4'h0;
  localparam logic [3:0] KIND_DUMP   = 4'h1;
  localparam logic [3:0] KIND_GROUP  = 4'h2;
  localparam logic [3:0] KIND_END    = 4'hF;

  logic [95:0] entries [DEPTH];
  string       test;
  string       cases;
  int          position;

  // dump in progress
  logic        active;
  int          dump_remaining;
  int          empty_wait;
  int          dump_received;

  // group of one tick
  int          group_start;
  int          group_size;
  int          group_remaining;
  logic [15:0] group_tick;
  logic        group_partial;
  int          pointer [4];
  logic        started [4];
  int          first_index [4];
  logic [63:0] kept [4][$];

  // output hold
  logic        held;
  logic [63:0] held_data;
  logic        held_last;

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      entries[i] = {KIND_END, 92'd0};
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "registers";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/trg_top";
    end
    $readmemh($sformatf("%0s/%0s/records.hex", cases, test), entries);
  end

  task automatic fail(input string message);
    $display("ERROR %t records: %s", $time, message);
    failures++;
  endtask

  function automatic logic [1:0] module_of(input logic [63:0] record);
    return {record[63], record[5]};
  endfunction

  function automatic int next_of_module(input int from, input logic [1:0] module_number);
    for (int i = from; i < group_size; i++) begin
      if (module_of(entries[group_start + i][63:0]) == module_number) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic open_group();
    if (entries[position][95:92] != KIND_GROUP) begin
      fail($sformatf("more records than expected in dump %0d", done));
      return;
    end
    group_tick      = entries[position][15:0];
    group_partial   = entries[position][16];
    group_size      = int'(entries[position][63:32]);
    group_remaining = int'(entries[position][91:64]);
    group_start     = position + 1;
    position        = group_start + group_size;
    for (int m = 0; m < 4; m++) begin
      pointer[m] = 0;
      started[m] = 1'b0;
      kept[m].delete();
    end
  endtask

  // index of the last of the module's kept records when they are read on from a later copy of the first,
  // or -1 when no copy fits
  function automatic int realign(input logic [1:0] module_number);
    int start;
    int index;
    start = next_of_module(first_index[module_number] + 1, module_number);
    while (start >= 0) begin
      index = start;
      for (int k = 0; k < kept[module_number].size(); k++) begin
        if (index < 0 || entries[group_start + index][63:0] !== kept[module_number][k]) begin
          index = -2;
          break;
        end
        if (k + 1 < kept[module_number].size()) begin
          index = next_of_module(index + 1, module_number);
        end
      end
      if (index >= 0) begin
        first_index[module_number] = start;
        return index;
      end
      start = next_of_module(start + 1, module_number);
    end
    return -1;
  endfunction

  task automatic close_group();
    if (group_partial) begin
      for (int m = 0; m < 4; m++) begin
        if (started[m] && next_of_module(pointer[m], 2'(m)) >= 0) begin
          fail($sformatf("tick %0h of module %0d is not kept to its end", group_tick, m));
        end
      end
    end
  endtask

  task automatic take(input logic [63:0] record, input logic last);
    logic [1:0] module_number;
    int         index;
    int         realigned;
    if (!active) begin
      fail($sformatf("record %016h outside a dump", record));
      return;
    end
    if (dump_remaining == 0) begin
      fail($sformatf("record %016h in a dump that sends nothing", record));
      return;
    end
    if (group_remaining == 0) begin
      open_group();
    end
    module_number = module_of(record);
    if (record[62:47] != group_tick) begin
      fail($sformatf("record %016h of tick %0h, expected tick %0h", record, record[62:47], group_tick));
    end
    if (group_partial && !started[module_number]) begin
      index = pointer[module_number];
      while (index >= 0 && entries[group_start + index][63:0] !== record) begin
        index = next_of_module(index + 1, module_number);
      end
      if (index < 0) begin
        fail($sformatf("record %016h is not one of tick %0h", record, group_tick));
        index = group_size;
      end
      started[module_number] = 1'b1;
      first_index[module_number] = index;
      kept[module_number].push_back(record);
    end else begin
      index = next_of_module(pointer[module_number], module_number);
      // The kept part of a tick may begin at any copy of a repeated run of records, and the search above takes
      // the first copy, so a later copy is tried before a mismatch counts.
      if (group_partial && started[module_number]) begin
        kept[module_number].push_back(record);
        if (index < 0 || entries[group_start + index][63:0] !== record) begin
          realigned = realign(module_number);
          if (realigned >= 0) begin
            index = realigned;
          end
        end
      end
      if (index < 0) begin
        fail($sformatf("record %016h beyond module %0d's records of tick %0h", record, module_number, group_tick));
        index = group_size;
      end else if (entries[group_start + index][63:0] !== record) begin
        fail($sformatf("record %016h, expected %016h", record, entries[group_start + index][63:0]));
      end
    end
    pointer[module_number] = index + 1;
    group_remaining--;
    dump_remaining--;
    dump_received++;
    if (group_remaining == 0) begin
      close_group();
    end
    if (last != (dump_remaining == 0)) begin
      fail($sformatf("rec_last %0d on record %0d of dump %0d", last, dump_received, done));
    end
    if (dump_remaining == 0) begin
      active = 1'b0;
      done++;
    end
  endtask

  initial begin
    done            = 0;
    failures        = 0;
    position        = 0;
    active          = 1'b0;
    dump_remaining  = 0;
    dump_received   = 0;
    empty_wait      = 0;
    group_remaining = 0;
    group_size      = 0;
    group_start     = 0;
    group_tick      = '0;
    group_partial   = 1'b0;
    held            = 1'b0;
    held_data       = '0;
    held_last       = 1'b0;
    forever begin
      @(posedge clk);
      if (judge) begin

        // no valid in reset, and a record holds until taken
        if (core_reset && rec_valid) begin
          fail("rec_valid during core reset");
        end
        if (held && !core_reset && (!rec_valid || rec_data !== held_data || rec_last !== held_last)) begin
          fail("record changed before it was taken");
        end
        held      = rec_valid && !rec_ready && !core_reset;
        held_data = rec_data;
        held_last = rec_last;

        // next armed dump
        if (!active && armed > done) begin
          if (entries[position][95:92] != KIND_DUMP) begin
            fail($sformatf("dump %0d armed but not expected", done));
          end
          active         = 1'b1;
          dump_remaining = int'(entries[position][91:64]);
          empty_wait     = int'(entries[position][31:0]);
          dump_received  = 0;
          group_remaining = 0;
          position++;
        end

        if (rec_valid && rec_ready) begin
          take(rec_data, rec_last);
        end

        // a dump of nothing ends after its quiet time
        if (active && dump_remaining == 0) begin
          if (empty_wait == 0) begin
            active = 1'b0;
            done++;
          end else begin
            empty_wait--;
          end
        end
      end
    end
  end

endmodule
