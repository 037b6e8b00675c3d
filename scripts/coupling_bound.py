#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

HEADER_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
                   "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
FARADS = {"PF": 1e3, "FF": 1.0}
OHMS = {"OHM": 1.0, "KOHM": 1e3}


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Per cell from a Liberty: the least capacitance of each input pin, and the holding resistance of
# its outputs, the steepest rise of delay or transition against load at the fastest input edge.
# The fastest edge of each cell is the least transition in its tables.
# A held output sits in its linear region, where its resistance is below the mean resistance of a
# switching edge that these tables give, so the figure is on the high side.
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        templates[name] = re.findall(r"variable_\d\s*:\s*(\w+)", body)
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    scale = {"cell_rise": math.log(2), "cell_fall": math.log(2),
             "rise_transition": math.log(4), "fall_transition": math.log(4)}
    for match in re.finditer(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{|\}|(\w+)\s*:\s*([^;]*);", text):
        group, argument, attribute, value = match.groups()
        if group:
            depth += 1
            if group == "cell":
                cell, cell_depth = argument.strip(), depth
                cells[cell] = {"pins": {}, "resistance": 0.0, "fastest": math.inf}
            elif group == "pin" and cell:
                pin, pin_depth = argument.strip(), depth
            elif group in scale and pin:
                table = text[match.end():text.index("}", match.end())]
                variables = templates.get(argument.strip(), [])
                indices = [[float(x) for x in index.split(",")]
                           for index in re.findall(r"index_\d\s*\(\s*\"([^\"]*)\"", table)]
                rows = [[float(x) for x in row.split(",")]
                        for row in re.findall(r"\"([^\"]*)\"", table[table.index("values"):])]
                if "total_output_net_capacitance" not in variables or len(indices) != 2:
                    continue
                if variables[0] == "total_output_net_capacitance":
                    loads, values = indices[0], [row[0] for row in rows]
                else:
                    loads, values = indices[1], rows[0]
                if group.endswith("transition"):
                    cells[cell]["fastest"] = min([cells[cell]["fastest"]] + [min(row) for row in rows])
                slope = max((values[i + 1] - values[i]) / (loads[i + 1] - loads[i]) for i in range(len(loads) - 1))
                cells[cell]["resistance"] = max(cells[cell]["resistance"], slope / scale[group])
        elif match.group(0) == "}":
            if depth == pin_depth:
                pin = None
            if depth == cell_depth:
                cell = None
            depth -= 1
        elif pin and attribute in ("capacitance", "rise_capacitance", "fall_capacitance"):
            pins = cells[cell]["pins"]
            pins[pin] = min(pins.get(pin, math.inf), float(value.strip().strip('"')))
    return cells


def read_nets(path):
    level = layout = None
    nets = {}
    thrown = []
    slews = {}
    clock_nets = thrown_worst = repair = None
    ended = False
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "level" and len(fields) == 2:
                level = fields[1]
            elif kind == "layout" and len(fields) == 2:
                layout = fields[1]
            elif kind == "ties" and len(fields) == 2:
                pass
            elif kind == "reset" and len(fields) == 7:
                name, driver, pins, wire, estimate, read = fields[1:]
                nets[plain(name)] = {"name": name, "driver": driver, "pins": int(pins), "wire": float(wire),
                                     "estimate": None if estimate == "none" else float(estimate), "read": read}
            elif kind == "slew" and len(fields) == 3:
                slews[plain(fields[1])] = float(fields[2])
            elif kind == "clock_nets" and len(fields) == 3:
                clock_nets, thrown_worst = int(fields[1]), float(fields[2])
            elif kind == "thrown" and len(fields) == 2:
                thrown.append(fields[1])
            elif kind == "repair" and len(fields) in (2, 3):
                repair = fields[1:] if len(fields) == 3 else []
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not ended or level is None or layout is None or clock_nets is None or repair is None:
        raise Unreadable(f"{path}: a section is missing (level, layout, clock_nets, repair or end)")
    if not nets:
        raise Unreadable(f"{path}: no reset nets")
    return level, layout, nets, slews, clock_nets, thrown_worst, thrown, repair


# One pass over a SPEF. For each victim: total capacitance, coupling by the other node, and wire
# resistance; for every net its pins and driving cell, so that the other nodes can be named.
def read_spef(path, victims):
    names = {}
    node_net = {}
    drivers = {}
    nets = set()
    found = {}
    section = "header"
    farads = ohms = None
    current = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or line.startswith("//"):
                continue
            head = fields[0]

            if head == "*D_NET" and len(fields) == 3:
                if section not in ("map", "ports", "between"):
                    raise Unreadable(f"{path}:{number}: a net starts inside another or before the name map")
                token = fields[1]
                net = plain(names.get(token, token))
                nets.add(token)
                current = None
                if net in victims:
                    current = found[net] = {"total": float(fields[2]), "coupling": [], "resistance": 0.0,
                                            "own": {token}, "token": token, "loads": []}
                owner = token
                section = "net"
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                if section not in ("net", "*CONN", "*CAP"):
                    raise Unreadable(f"{path}:{number}: {head} outside a net")
                section = head
                continue
            if head == "*END":
                section = "between"
                continue

            if section == "*CONN" and head in ("*P", "*I") and len(fields) >= 3:
                node_net[fields[1]] = owner
                if current is not None:
                    current["own"].add(fields[1])
                    if fields[2] == "I" and "*D" in fields:
                        current["loads"].append((fields[1].rpartition(":")[2], fields[fields.index("*D") + 1]))
                if fields[2] == "O" and "*D" in fields:
                    drivers[owner] = fields[fields.index("*D") + 1]
                continue
            if section == "*CAP" and len(fields) == 3:
                continue
            if section == "*CAP" and len(fields) == 4:
                if current is not None:
                    own, other = fields[1], fields[2]
                    if own not in current["own"] and own.partition(":")[0] != owner:
                        own, other = other, own
                    current["coupling"].append((other, float(fields[3])))
                continue
            if section == "*RES" and len(fields) == 4:
                if current is not None:
                    current["resistance"] += float(fields[3])
                continue

            if section == "header" and head in HEADER_KEYWORDS:
                if head == "*C_UNIT" and len(fields) == 3 and fields[2] in FARADS:
                    farads = float(fields[1]) * FARADS[fields[2]]
                elif head == "*R_UNIT" and len(fields) == 3 and fields[2] in OHMS:
                    ohms = float(fields[1]) * OHMS[fields[2]]
                continue
            if head == "*NAME_MAP" and section == "header":
                section = "map"
                continue
            if section == "map" and len(fields) == 2 and re.fullmatch(r"\*\d+", head):
                names[head] = fields[1]
                continue
            if head == "*PORTS" and section in ("header", "map"):
                section = "ports"
                continue
            if section == "ports" and len(fields) == 2 and fields[1] in ("I", "O", "B"):
                continue
            raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()}'")

    if farads is None or ohms is None:
        raise Unreadable(f"{path}: no *C_UNIT or *R_UNIT that this check reads")
    if section != "between":
        raise Unreadable(f"{path}: ends inside a section")

    def net_of(node):
        if node in node_net:
            return node_net[node]
        prefix = node.partition(":")[0]
        if prefix in nets:
            return prefix
        raise Unreadable(f"{path}: coupling node {node} belongs to no net")

    figures = {}
    for net, entry in found.items():
        by_net = defaultdict(float)
        for node, value in entry["coupling"]:
            other = net_of(node)
            if other != entry["token"]:
                by_net[other] += value * farads
        figures[net] = {"total": entry["total"] * farads, "resistance": entry["resistance"] * ohms, "loads": entry["loads"],
                        "coupling": {plain(names.get(token, token)): (value, drivers.get(token, ""))
                                     for token, value in by_net.items()}}
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spefs", nargs="+")
    parser.add_argument("--nets", required=True, help="the reset nets and edges, from scripts/coupling_check.tcl")
    parser.add_argument("--liberty", action="append", required=True, help="the fast corner's Liberty files")
    parser.add_argument("--port-driver", required=True, help="the constraints' driving cell of input ports")
    parser.add_argument("--bar", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--constant-drivers", default="sg13g2_tie*")
    arguments = parser.parse_args()

    try:
        level, layout, nets, slews, clock_nets, thrown_worst, thrown, repair = read_nets(arguments.nets)
        cells = {}
        for path in arguments.liberty:
            cells.update(read_liberty(path))
        corners = {path: read_spef(path, nets) for path in arguments.spefs}
    except (OSError, ValueError, Unreadable) as error:
        with open(arguments.out, "w") as report:
            report.write(f"coupling check: FAIL, {error}\n")
        print(f"coupling check: FAIL, {error}")
        return 1

    # Each edge is taken as a ramp as steep as the start of an RC edge with the timer's 20-80%
    # transition, so the ramp time is that transition over ln 4. A net that the timer gives no edge,
    # such as one held by case analysis, takes the fastest edge of its driving cell's tables.
    def ramp(aggressor, cell):
        slew = slews.get(aggressor, 0.0)
        if slew <= 0:
            slew = cells.get(cell or arguments.port_driver, {}).get("fastest", 0.0)
        return slew * 1e3 / math.log(4) if 0 < slew < math.inf else 0.0

    results = {}
    missing = []
    for key, net in nets.items():
        driver = arguments.port_driver if net["driver"] == "port" else net["driver"]
        holding = cells.get(driver, {}).get("resistance", 0.0) * 1e3
        worst = None
        for path, figures in corners.items():
            if key not in figures:
                missing.append(f"{net['name']} ({path})")
                worst = None
                break
            figure = figures[key]
            switching = {name: (value, ramp(name, cell)) for name, (value, cell) in figure["coupling"].items()
                         if not fnmatch.fnmatch(cell, arguments.constant_drivers)}
            coupling = sum(value for value, time in switching.values())
            pins = sum(cells.get(cell, {}).get("pins", {}).get(pin, 0.0) * 1e3 for pin, cell in figure["loads"])
            total = figure["total"] + pins
            sharing = coupling / total if total > 0 else 0.0
            resistance = holding + figure["resistance"]
            # ohm fF / ps is 1e-3
            if holding > 0 and all(time > 0 for value, time in switching.values()):
                driven = sum(resistance * value * 1e-3 / time for value, time in switching.values())
            else:
                driven = math.inf
            bound = min(sharing, driven)
            if worst is None or bound > worst["bound"]:
                aggressor = max(((name, value) for name, (value, time) in switching.items()),
                                key=lambda item: item[1], default=("-", 0.0))
                worst = {"bound": bound, "sharing": sharing, "driven": driven, "coupling": coupling, "total": total,
                         "aggressor": aggressor, "aggressors": len(switching), "resistance": resistance,
                         "lead": figure["resistance"] * coupling * 1e-3}
        if worst is not None:
            results[key] = worst

    bar = arguments.bar
    failures = []
    over = sorted((key for key in results if results[key]["bound"] > bar), key=lambda key: -results[key]["bound"])
    ranked = sorted(results, key=lambda key: -results[key]["bound"])
    if missing:
        failures.append(f"{len(missing)} reset net(s) without parasitics")
    if over:
        failures.append(f"{len(over)} reset net(s) over {bar:.2f} of the supply")
    if thrown:
        failures.append(f"{len(thrown)} clock net(s) thrown by the clock tree's reading")
    if repair and plain(repair[0]) not in nets:
        failures.append(f"the repair names {repair[0]}, which is not among the reset nets read")

    def row(key):
        net, result = nets[key], results[key]
        aggressor, value = result["aggressor"]
        estimate = "none" if net["estimate"] is None else f"{net['estimate']:.3f}"
        driven = "-" if math.isinf(result["driven"]) else f"{result['driven']:.3f}"
        return (f"  {net['name']:<40} {result['bound']:5.3f} {result['sharing']:5.3f} {driven:>6}"
                f" {result['coupling']:7.2f} {result['total']:7.2f} {result['resistance']:7.0f} {result['aggressors']:4d}"
                f"  {aggressor:<34} {value:6.2f}  {net['driver']:<16} {net['pins']:4d} {net['wire']:8.1f}  {estimate:>5}")

    columns = ("(net, bound, charge sharing, held term, switching coupling fF, total fF, holding ohm,"
               " aggressors, largest aggressor, its fF, driver, pins, wire um, drive estimate)")
    lines = [
        f"coupling check of {level}: {layout}, parasitics {' '.join(arguments.spefs)}",
        f"bar: {bar:.2f} of the supply; bound: the lower of charge sharing and the held term, highest of the corners",
        f"reset nets: {len(nets)}, bounded {len(results)}, without parasitics {len(missing)}, over the bar {len(over)}",
        f"clock nets: {clock_nets}, thrown by the clock tree's reading {len(thrown)} (worst {thrown_worst:.3f})",
    ]
    if repair:
        key = plain(repair[0])
        bound = f"{results[key]['bound']:.3f}" if key in results else "none"
        lines.append(f"repair's worst net ahead of set or reset pins: {repair[0]} at {repair[1]}, bound here {bound}")
    else:
        lines.append("repair's worst net ahead of set or reset pins: none named")
    if results:
        lead = max(results, key=lambda key: results[key]["lead"])
        lines.append(f"largest wire resistance times switching coupling: {results[lead]['lead']:.1f} ps"
                     f" ({nets[lead]['name']})")
    lines.append("")
    lines.append(f"worst reset nets by the bound {columns}")
    lines.extend(row(key) for key in ranked[:40])
    lines.append("")
    lines.append("worst reset nets by the drive estimate")
    estimated = [key for key in results if nets[key]["estimate"] is not None]
    lines.extend(row(key) for key in sorted(estimated, key=lambda key: -nets[key]["estimate"])[:10])
    lines.append("")
    lines.extend(f"no parasitics: reset net {name}" for name in missing[:20])
    lines.extend(f"thrown: clock net {name}" for name in thrown)
    lines.extend(f"over: {nets[key]['name']} {results[key]['bound']:.3f}" for key in over)
    lines.append("")
    if failures:
        lines.append(f"coupling check: FAIL, {'; '.join(failures)}")
    else:
        lines.append(f"coupling check: PASS, {len(results)} reset nets bounded at most"
                     f" {results[ranked[0]]['bound']:.3f} of the supply against {bar:.2f},"
                     f" {clock_nets} clock nets none thrown")
    with open(arguments.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
