"""The partition's port budgets beside the flat run's worst slack through each port group."""

import argparse
import re
import sys
from collections import defaultdict

DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+(-?[\d.]+)\s+(.*)$")
BOUND = re.compile(r"^set_max_delay\b.*-from\s+(\[get_ports\s+[^\]]*\][^\]]*\]?)\s+(-?[\d.]+)$")
PORTS = re.compile(r"\[get_ports\s+(?:\{([^}]+)\}|([^\s\]]+))\]")
PIN_ROW = re.compile(r"^(u_\w+)/(\S+)\s+(input|output)\s+(\S+)\s+(\S+)\s")
SUMMARY = re.compile(r"^flat timing (\w+) (\w+): design setup")


def ports_of(text):
    found = PORTS.search(text)
    return (found.group(1) or found.group(2)).split() if found else []


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def bit_of(port):
    found = re.search(r"\[(\d+)\]$", port)
    return int(found.group(1)) if found else None


def read_budgets(path):
    budgets = defaultdict(dict)
    bounds = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
            line = " ".join(line.split())
            found = DELAY.match(line)
            if found:
                command, value, rest = found.groups()
                sides = [side for side in ("max", "min") if f"-{side}" in rest.split()] or ["max", "min"]
                kind = "input" if command == "set_input_delay" else "output"
                for port in ports_of(rest):
                    for side in sides:
                        budgets[port][f"{kind}_{side}"] = float(value)
                continue
            found = BOUND.match(line)
            if found:
                for port in ports_of(found.group(1)):
                    bounds[port] = float(found.group(2))
    return budgets, bounds


def read_flat(paths):
    worst = defaultdict(dict)
    seen = set()
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        header = next((SUMMARY.match(line) for line in lines if SUMMARY.match(line)), None)
        if not header:
            sys.exit(f"budgets: {path} holds no flat timing summary")
        mode, corner = header.groups()
        seen.add(corner)
        for line in lines:
            found = PIN_ROW.match(line)
            if not found:
                continue
            _, port, _, setup, hold = found.groups()
            for check, value in (("setup", setup), ("hold", hold)):
                if value == "-":
                    continue
                key = (corner, check)
                entry = worst[group_of(port)].get(key)
                if entry is None or float(value) < entry[0]:
                    worst[group_of(port)][key] = (float(value), mode)
    return worst, sorted(seen, key=["slow", "typ", "fast"].index)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True, help="the partition's constraints as written out")
    parser.add_argument("--source", required=True, help="the constraints the budgets come from")
    parser.add_argument("--note", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("flat", nargs="+", help="make flat-timing's reports")
    options = parser.parse_args()

    budgets, bounds = read_budgets(options.budgets)
    worst, corners = read_flat(options.flat)
    if not budgets:
        sys.exit(f"budgets: {options.budgets} sets no port delay")

    groups = defaultdict(list)
    for port in budgets:
        groups[group_of(port)].append(port)
    rows = []
    for group in sorted(groups):
        ports = groups[group]
        values = {tuple(sorted(budgets[port].items())) for port in ports}
        if len(values) != 1:
            sys.exit(f"budgets: the ports of {group} have budgets apart: {sorted(values)}")
        budget = budgets[ports[0]]
        bits = [bit_of(port) for port in ports if bit_of(port) is not None]
        name = f"{group}[{max(bits)}:{min(bits)}]" if bits else group
        direction = "input" if "input_max" in budget else "output"
        if direction == "input":
            text = f"{budget['input_max']:.3f} / {budget['input_min']:.3f}"
        else:
            text = f"{budget['output_max']:.3f} / {budget['output_min']:.3f}"
        if ports[0] in bounds:
            text += f", bound {bounds[ports[0]]:.3f}"
        slacks = []
        for corner in corners:
            for check in ("setup", "hold"):
                entry = worst.get(group, {}).get((corner, check))
                slacks.append(f"{entry[0]:+.3f} ({entry[1]})" if entry else "no path")
        rows.append([name, direction, text] + slacks)

    headers = ["port group", "direction", "budget max / min (ns)"] + \
        [f"{corner} {check}" for corner in corners for check in ("setup", "hold")]
    widths = [max(len(str(row[index])) for row in rows + [headers]) for index in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [
        "trg_matcher port budgets",
        "========================",
        "",
        f"Budgets as {options.source} sets them, counted from the mean clock arrival at the partition's registers.",
        "Slack is the flat run's worst through the group's pins on any of the four partitions, in ns, with the mode",
        f"it comes from. {options.note}",
        "",
        rule,
        " ".join(header.ljust(width) for header, width in zip(headers, widths)),
        rule,
    ]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"budgets: {options.out} with {len(rows)} port groups")


if __name__ == "__main__":
    main()
