#!/usr/bin/env python3
"""Bind the gates of a patch netlist to the spare cells of a routed layout.

usage: bind_spares.py --def LAYOUT.def --patch PATCH.v [--moves MOVES.json] --edits OUT.tcl --report OUT.json

The patch is a flat structural module of the spare groups' cell types. Its inputs are nets of
the layout, its outputs and wires are new nets. Each gate takes the free spare of its type that
lies nearest the pins it joins, and the Tcl list written holds the pins to connect.
"""
import argparse
import json
import math
import re
import sys

SPARE_TYPES = {
    "sg13g2_nand2_1": "nand2",
    "sg13g2_nor2_1": "nor2",
    "sg13g2_inv_1": "inv",
    "sg13g2_buf_2": "buf",
    "sg13g2_mux2_1": "mux2",
    "sg13g2_dfrbp_1": "flop",
}
OUTPUT_PINS = {"Y", "X", "Q", "Q_N"}


def read_def(path):
    units = 1000
    cells = {}
    nets = {}
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END NETS"):
                break
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
            elif section == "nets":
                if line.startswith("    - "):
                    current = line.split()[1]
                    nets[current] = []
                    text = [line]
                elif current is not None and ("+ ROUTED" in line or "+ USE" in line):
                    text.append(line.split("+")[0])
                    header = "".join(text)
                    nets[current] = re.findall(r"\( (\S+) (\S+) \)", header)
                    current = None
                elif current is not None:
                    text.append(line)
    return cells, nets


def read_patch(path):
    source = open(path).read()
    source = re.sub(r"//.*", "", source)
    gates = []
    for match in re.finditer(r"(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", source, re.S):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        gates.append({"name": name.lstrip("\\"), "master": master, "pins": pins})
    return gates


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--moves")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--passes", type=int, default=4)
    parser.add_argument("--method", choices=("nearest", "matched"), default="matched")
    parser.add_argument("--new-cells", action="store_true")
    args = parser.parse_args()

    cells, nets = read_def(args.def_file)
    gates = read_patch(args.patch)
    moves = json.load(open(args.moves)) if args.moves else []

    # spare inventory
    spares = {kind: [] for kind in SPARE_TYPES.values()}
    for name, (master, x, y) in cells.items():
        match = re.match(r"spare_(\d+)_([a-z0-9]+)$", name)
        if match and match.group(2) in spares:
            spares[match.group(2)].append((name, x, y))

    def_nets = {unescape(name): pins for name, pins in nets.items()}

    # fixed pin places of each layout net, the sinks that move away left out
    moved_pins = {(unescape(move["cell"]), move["pin"]) for move in moves}
    fixed = {}
    for name, pins in def_nets.items():
        places = []
        for cell, pin in pins:
            cell = unescape(cell)
            if cell == "PIN" or (cell, pin) in moved_pins or cell not in cells:
                continue
            places.append(cells[cell][1:])
        fixed[name] = places
    for move in moves:
        cell = unescape(move["cell"])
        if cell not in cells:
            sys.exit(f"bind: no cell {cell} in the layout for a moved pin")
        fixed.setdefault(move["net"], []).append(cells[cell][1:])

    # with new cells, only the flops are bound to spares, so that the clock tree stays as it is
    new_cells = []
    if args.new_cells:
        new_cells = [gate for gate in gates if gate["master"] != "sg13g2_dfrbp_1"]
        gates = [gate for gate in gates if gate["master"] == "sg13g2_dfrbp_1"]
    for gate in gates:
        if gate["master"] not in SPARE_TYPES:
            sys.exit(f"bind: {gate['name']} is a {gate['master']}, which no spare group holds")
    for gate in gates + new_cells:
        for pin, net in gate["pins"].items():
            if pin not in OUTPUT_PINS and net not in def_nets and not any(
                    other["pins"].get(p) == net for other in gates + new_cells for p in OUTPUT_PINS):
                if net not in ("1'b0", "1'b1"):
                    sys.exit(f"bind: input {gate['name']}/{pin} reads {net}, which neither the layout nor the patch drives")

    needed = {}
    for gate in gates:
        kind = SPARE_TYPES[gate["master"]]
        needed[kind] = needed.get(kind, 0) + 1
    for kind, count in needed.items():
        if count > len(spares[kind]):
            sys.exit(f"bind: the patch needs {count} {kind} spares, the layout holds {len(spares[kind])}")

    # each gate's place is the mean of the pins it joins, gates first placed at their fixed pins
    place = {}

    def target(gate):
        points = []
        for pin, net in gate["pins"].items():
            points.extend(fixed.get(net, []))
            for other in gates:
                if other is gate or other["name"] not in place:
                    continue
                if net in other["pins"].values():
                    points.append(place[other["name"]])
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    binding = {}
    if args.method == "nearest":
        for round_number in range(args.passes):
            taken = set()
            binding = {}
            order = sorted(gates, key=lambda g: -sum(len(fixed.get(n, [])) for n in g["pins"].values()))
            for gate in order:
                point = target(gate) or (1440.0, 1440.0)
                kind = SPARE_TYPES[gate["master"]]
                best = min((s for s in spares[kind] if s[0] not in taken),
                           key=lambda s: math.hypot(s[1] - point[0], s[2] - point[1]))
                taken.add(best[0])
                binding[gate["name"]] = best[0]
                place[gate["name"]] = (best[1], best[2])
    else:
        # gates first settle where their pins pull them, then every gate and free spare of a type
        # are paired shortest distance first, and the places are pulled again
        for gate in gates:
            place[gate["name"]] = target(gate) or (1440.0, 1440.0)
        for round_number in range(args.passes):
            for _ in range(20):
                for gate in gates:
                    place[gate["name"]] = target(gate) or place[gate["name"]]
            binding = {}
            wanted = {}
            for gate in gates:
                wanted.setdefault(SPARE_TYPES[gate["master"]], []).append(gate)
            for kind, members in wanted.items():
                pairs = sorted((math.hypot(s[1] - place[g["name"]][0], s[2] - place[g["name"]][1]), g["name"], s)
                               for g in members for s in spares[kind])
                taken = set()
                for distance, name, spare in pairs:
                    if name in binding or spare[0] in taken:
                        continue
                    binding[name] = spare[0]
                    taken.add(spare[0])
            for gate in gates:
                spare = binding[gate["name"]]
                kind = SPARE_TYPES[gate["master"]]
                found = next(s for s in spares[kind] if s[0] == spare)
                place[gate["name"]] = (found[1], found[2])

    # wire length estimate of each net that the patch touches, by half perimeter
    touched = {}
    for gate in gates:
        for pin, net in gate["pins"].items():
            touched.setdefault(net, []).append(place[gate["name"]])
    lengths = {}
    for net, points in touched.items():
        points = points + fixed.get(net, [])
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        lengths[net] = (max(xs) - min(xs)) + (max(ys) - min(ys))

    with open(args.edits, "w") as out:
        out.write("# generated by scripts/eco/bind_spares.py, do not edit\n")
        out.write("set eco_bindings {\n")
        for gate in gates:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(gate["pins"].items()))
            out.write(f"  {{{binding[gate['name']]} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for number, gate in enumerate(new_cells):
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(gate["pins"].items()))
            out.write(f"  {{eco_cell_{number} {gate['master']} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_moves {\n")
        for move in moves:
            out.write(f"  {{{{{unescape(move['cell'])}}} {move['pin']} {{{move['net']}}}}}\n")
        out.write("}\n")

    used = {}
    for spare in binding.values():
        kind = spare.rsplit("_", 1)[1]
        used[kind] = used.get(kind, 0) + 1
    groups_used = sorted({int(re.match(r"spare_(\d+)_", s).group(1)) for s in binding.values()})
    report = {
        "gates": len(gates),
        "used": used,
        "left": {kind: len(spares[kind]) - used.get(kind, 0) for kind in spares},
        "groups_used": len(groups_used),
        "groups": len({int(re.match(r"spare_(\d+)_", s[0]).group(1)) for s in spares["nand2"]}),
        "binding": binding,
        "longest_nets_um": sorted(((round(v, 1), k) for k, v in lengths.items()), reverse=True)[:20],
    }
    json.dump(report, open(args.report, "w"), indent=1)
    print(f"bind: {len(gates)} gates on spares {used}, {len(groups_used)} groups used")


if __name__ == "__main__":
    main()
