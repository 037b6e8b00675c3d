#!/usr/bin/env python3
"""Copy rtl/ with the seven survivors of the top's mutant check planted, each switched on by +mutant=N.

Usage: python3 scripts/plant_top_survivors.py OUT_DIR

Each change is limited through the instance path to the logic that sign-off's mutated netlist changes, so
that one build of the bench runs every survivor and, without +mutant, the original design.
"""
import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# module-level switch: on when +mutant=N is given and this instance is the one named
SWITCH = """
  bit mutant_{number};
  int mutant_chosen_{number};

  // no local declaration in the block, which would add a scope to %m
  initial begin
    if (!$value$plusargs("mutant=%d", mutant_chosen_{number})) mutant_chosen_{number} = -1;
    mutant_{number} = mutant_chosen_{number} == {number} && $sformatf("%m") == "trg_top_tb.dut.{path}";
    if (mutant_{number}) $display("mutant {number} planted in %m");
  end
"""

# number: (file, instance path, [(text, replacement)], text after which the switch goes)
PLANTS = {
    2: ("trg_merger.sv", "u_merger", [
        ("    always_ff @(posedge clk or negedge rst_n) begin\n      if (!rst_n) begin\n        head_present <= 1'b0;",
         "    always_ff @(posedge clk or negedge head_reset_n) begin\n      if (!head_reset_n) begin\n"
         "        head_present <= 1'b0;"),
        ("    logic        started;\n",
         "    logic        started;\n    logic        head_reset_n;\n\n"
         "    assign head_reset_n = rst_n | (MUTANT && m == 3);\n"),
    ], "  logic        tick_valid;\n"),
    5: ("trg_hit_window.sv", "u_matcher2.u_window", [
        ("bits[b] <= ~roll_clear[k] & (",
         "bits[b] <= ~(roll_clear[k] | (MUTANT && k == 2 && g == 15 && b == 15)) & ("),
    ], "  logic [15:0] tick_next;\n"),
    8: ("trg_emitter.sv", "u_matcher2.u_emitter", [
        ("    trg_clock_gate u_gate (\n      .clk         (clk),\n      .enable      (entry_write),",
         "    trg_clock_gate u_gate (\n      .clk         (clk ^ (MUTANT && e == 5)),\n"
         "      .enable      (entry_write),"),
    ], "  localparam int COUNT_BITS = width_of(DEPTH);\n"),
    # the mutated select drives the partition's whole synchronized reset, lane 0 only names the net
    23: ("trg_matcher.sv", "u_matcher2", [
        ("    .test_mode  (test_mode),\n    .sync_rst_n (sync_rst_n)",
         "    .test_mode  (test_mode & ~MUTANT),\n    .sync_rst_n (synchronized_rst_n)"),
        ("  logic sync_rst_n;\n",
         "  logic sync_rst_n;\n  logic synchronized_rst_n;\n\n"
         "  assign sync_rst_n = (MUTANT & ~test_mode) ? rst_n : synchronized_rst_n;\n"),
    ], "  localparam int LANE_COUNT = (LANES < 4) ? LANES : 4;\n"),
    91: ("trg_scorer.sv", "u_matcher1.u_scorer", [
        ("      s7_write <= 1'b0;", "      s7_write_q <= 1'b0;"),
        ("      s7_write <= s6_write;", "      s7_write_q <= s6_write;"),
        ("  logic        s7_write;\n",
         "  logic        s7_write;\n  logic        s7_write_q;\n\n  assign s7_write = s7_write_q | MUTANT;\n"),
    ], "  localparam int RECORDS = 6;\n"),
    98: ("trg_align_control.sv", "u_align", [
        ("assign keep[s] = port_valid[s] & enabled[s] & (joined[s] | joining[s]);",
         "assign keep[s] = ((MUTANT && s == 2) | (port_valid[s] & enabled[s])) & (joined[s] | joining[s]);"),
    ], "  logic [15:0] join_previous;\n"),
    108: ("trg_scorer.sv", "u_matcher1.u_scorer", [
        ("(shift_half ? current_bits[b] : previous_bits[b]);",
         "((shift_half ^ (MUTANT && p == 0 && g == 0 && b == 1)) ? current_bits[b] : previous_bits[b]);"),
    ], "  localparam int RECORDS = 6;\n"),
}


def main():
    out = pathlib.Path(sys.argv[1])
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(ROOT / "rtl", out)
    texts = {}
    for number, (name, path, changes, anchor) in PLANTS.items():
        text = texts.get(name, (out / name).read_text())
        for old, new in changes:
            if text.count(old) != 1:
                sys.exit(f"plant: mutant {number}: {name} has {text.count(old)} copies of {old!r}")
            text = text.replace(old, new.replace("MUTANT", f"mutant_{number}"))
        if text.count(anchor) != 1:
            sys.exit(f"plant: mutant {number}: {name} has {text.count(anchor)} copies of {anchor!r}")
        texts[name] = text.replace(anchor, anchor + SWITCH.format(number=number, path=path))
    for name, text in texts.items():
        (out / name).write_text(text)
    print(f"plant: survivors {', '.join(str(n) for n in PLANTS)} planted in a copy of rtl/ in {out}")


if __name__ == "__main__":
    main()
