"""Summary of the flat figures of the assembled block, one table a figure."""

import argparse
import re
import sys


def read_figures(path):
    figures = {"boundary": [], "tap": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("boundary", "tap"):
                figures[key].append(words[1:])
            else:
                figures[key] = words[1:]
    for key in ("design", "earliest", "latest", "insertion", "skew", "annotated"):
        if key not in figures:
            sys.exit(f"flat summary: {path} gives no {key}")
    if len(figures["tap"]) != 4:
        sys.exit(f"flat summary: {path} gives {len(figures['tap'])} taps, not 4")
    return figures


def table(headers, rows):
    widths = [max(len(str(row[index])) for row in rows + [headers]) for index in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--layout", required=True, help="what identifies the layout read")
    parser.add_argument("--hold-area", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("figures", nargs="+", help="MODE:CORNER:FILE of each session")
    options = parser.parse_args()

    sessions = []
    for item in options.figures:
        mode, corner, path = item.split(":", 2)
        sessions.append((mode, corner, read_figures(path)))
    source = f"run {options.run}, commit {options.commit}"

    lines = [f"Flat figures of run {options.run}", "=" * len(f"Flat figures of run {options.run}"), "",
             f"Every figure below is of {source}, on {options.layout}. Both levels are read as their routed",
             "netlists with their own parasitics, and timed with 5% OCV on cells and nets, in ns.", "",
             "Worst slack", "-----------", ""]
    rows = [[mode, corner, f"{float(f['design'][0]):+.3f}", f"{float(f['design'][1]):+.3f}", f"{f['annotated'][0]}%",
             options.run, options.commit] for mode, corner, f in sessions]
    lines += table(["mode", "corner", "setup", "hold", "annotated", "run", "commit"], rows)

    lines += ["Across the partition boundaries", "-------------------------------", "",
              "The worst path through the partition's input pins (into) and output pins (out), clk aside.", ""]
    rows = []
    for mode, corner, f in sessions:
        for partition, side, check, slack, *ends in f["boundary"]:
            path = " -> ".join(ends) if slack != "-" else "no path"
            rows.append([mode, corner, partition, side, check, slack if slack == "-" else f"{float(slack):+.3f}", path])
    lines += table(["mode", "corner", "partition", "side", "check", "slack", "path"], rows)

    lines += ["Clock", "-----", "",
              "Arrivals of clk are midway between early and late over every flop and SRAM clock pin of both levels;",
              "insertion is the latest late arrival. A tap is taken at the partition's first clock buffer.", ""]
    rows = []
    for mode, corner, f in sessions:
        if mode != sessions[0][0]:
            continue
        taps = {tap[0]: float(tap[1]) for tap in f["tap"]}
        rows.append([corner, f"{float(f['earliest'][0]):.3f} ({f['earliest'][1]})",
                     f"{float(f['latest'][0]):.3f} ({f['latest'][1]})", f"{float(f['insertion'][0]):.3f}",
                     f"{float(f['skew'][0]):.3f}",
                     " ".join(f"{taps[name]:.3f}" for name in sorted(taps)),
                     f"{max(taps.values()) - min(taps.values()):.3f}"])
    lines += table(["corner", "earliest", "latest", "insertion", "skew", "taps u_matcher0..3", "tap spread"], rows)

    lines += ["Hold buffers", "------------", ""]
    rows = []
    for path in options.hold_area:
        with open(path) as handle:
            first = handle.readline()
        found = re.match(r"hold area (\S+) at (\S+): .*?, ([\d.]+) um2 of ([\d.]+) um2,\s+([\d.]+)% against a limit of ([\d.]+)%",
                         first)
        if not found:
            sys.exit(f"flat summary: {path} gives no hold area")
        level, stage, hold, total, share, limit = found.groups()
        rows.append([level, stage, hold, total, f"{share}%", f"{limit}%", options.run, options.commit])
    lines += table(["level", "database", "hold um2", "cell um2", "share", "limit", "run", "commit"], rows)

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"flat summary: {options.out}")


if __name__ == "__main__":
    main()
