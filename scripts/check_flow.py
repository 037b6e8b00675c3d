import argparse
import re
import sys

REQUIRED = ["design", "stage", "mode", "corner", "parasitics", "clocks", "setup_slack", "setup_tns", "hold_slack",
            "hold_tns", "complete"]
REQUIRED_LAYOUT = ["placement_legal", "macros", "core", "manufacturing_grid", "supply_pins"]
REQUIRED_ROUTED = ["routed_nets"]
SINGLE = set(REQUIRED + REQUIRED_LAYOUT + REQUIRED_ROUTED + ["layout_checks", "sdc_error", "placement_error"])
LISTS = {"unmatched_constraint", "sdc_warning", "unconstrained_endpoint", "path_delay_endpoint", "macro_unplaced", "macro_outside_core",
         "macro_off_grid", "macro_overlap", "unconnected_supply_pin", "unrouted_net"}
ROUTED_CHECKS = {"flow_drc", "flow_unrouted"}
SHOWN = 10

# A row gives a router violation's place to 0.1 um, so it matches a fault whose box it lies in or
# within 0.1 um of.
PLACE_MARGIN = 0.1


def read_report(path):
    single = {}
    lists = {key: [] for key in LISTS}
    problems = []
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        return single, lists, [f"the report can't be read: {error}"]
    for number, line in enumerate(lines, 1):
        key, equals, value = line.partition("=")
        if not equals:
            problems.append(f"{path} line {number} is not key=value: {line!r}")
        elif key in LISTS:
            lists[key].append(value)
        elif key in SINGLE and key not in single:
            single[key] = value
        else:
            problems.append(f"{path} line {number} has an unknown or repeated key: {line!r}")
    needed = list(REQUIRED)
    if single.get("layout_checks") == "1":
        needed += REQUIRED_LAYOUT + (REQUIRED_ROUTED if single.get("stage") == "route" else [])
    for key in needed:
        if key not in single:
            problems.append(f"{path} has no {key}")
    if single.get("stage") not in ("place", "cts", "route"):
        problems.append(f"{path} gives an unknown stage {single.get('stage')!r}")
    return single, lists, problems


# one report for each mode and corner, every mode at every corner, and the layout checked in one
def read_reports(paths):
    reports = []
    problems = []
    for path in paths:
        single, lists, found = read_report(path)
        reports.append((single, lists))
        problems += found
    if problems:
        return reports, problems
    for key in ("design", "stage"):
        values = sorted({single[key] for single, _ in reports})
        if len(values) > 1:
            problems.append(f"the reports give different values of {key}: {', '.join(values)}")
    scenes = [(single["mode"], single["corner"]) for single, _ in reports]
    if len(set(scenes)) != len(scenes):
        problems.append("two reports time the same mode and corner")
    modes = {mode for mode, _ in scenes}
    corners = {corner for _, corner in scenes}
    for mode in sorted(modes):
        for corner in sorted(corners - {c for m, c in scenes if m == mode}):
            problems.append(f"mode {mode} is not timed at the {corner} corner")
    layouts = [single for single, _ in reports if single.get("layout_checks") == "1"]
    if len(layouts) != 1:
        problems.append(f"{len(layouts)} reports check the layout, where one must")
    return reports, problems


def read_rule_report(path, problems):
    violations = []
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        problems.append(f"the router's rule report can't be read: {error}")
        return violations
    violation = None
    kinds = 0
    for line in lines:
        found = re.match(r"\s*violation type:\s*(.*\S)", line)
        if found:
            violation = {"kind": found.group(1).replace(" ", "_"), "sources": ""}
            kinds += 1
            continue
        found = re.match(r"\s*srcs:\s*(.*)", line)
        if found and violation:
            violation["sources"] = found.group(1).strip()
            continue
        found = re.search(r"bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)", line)
        if found and violation:
            violation["box"] = tuple(float(found.group(index)) for index in range(1, 5))
            violation["layer"] = found.group(5)
            violations.append(violation)
            violation = None
    if kinds != len(violations):
        problems.append(f"{path} has {kinds} violations, of which {len(violations)} could be read")
    return violations


# A fault that stays through later steps stands in each of their reports, and counts once.
def distinct_faults(violations):
    faults = {}
    for violation in violations:
        faults.setdefault((violation["kind"], violation["layer"], violation["box"]), violation)
    return list(faults.values())


def read_pending(paths):
    rows = []
    for path in paths:
        try:
            with open(path) as pending:
                lines = pending.read().splitlines()
        except FileNotFoundError:
            continue
        for line in lines:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, _, reason = line.strip().partition(" ")
            if ":" in key:
                continue
            parts = key.split("/", 2)
            if len(parts) < 2 or not parts[1].startswith("flow_"):
                continue
            row = {"key": key, "name": parts[0], "check": parts[1], "item": parts[2] if len(parts) == 3 else None,
                   "reason": reason.strip(), "used": False, "place": None}
            if row["check"] == "flow_drc":
                found = re.fullmatch(r"([^/*]+)/([^/*]+)/(-?[0-9.]+),(-?[0-9.]+)", row["item"] or "")
                if found:
                    row["place"] = (found.group(1), found.group(2), float(found.group(3)), float(found.group(4)))
            rows.append(row)
    return rows


def matches(pattern, text):
    expression = ".*".join(re.escape(piece) for piece in pattern.split("*"))
    return re.fullmatch(expression, text) is not None


def row_covers(row, name, check, item, fault):
    if not matches(row["name"], name) or row["check"] != check:
        return False
    if check == "flow_drc":
        if row["place"] is None:
            return False
        layer, kind, x, y = row["place"]
        left, bottom, right, top = fault["box"]
        return (layer == fault["layer"] and kind == fault["kind"]
                and left - PLACE_MARGIN <= x <= right + PLACE_MARGIN and bottom - PLACE_MARGIN <= y <= top + PLACE_MARGIN)
    return row["item"] is None or (item is not None and matches(row["item"], item))


def number(single, key, problems):
    try:
        return float(single[key])
    except (KeyError, ValueError):
        problems.append(f"{key} is not a number: {single.get(key)!r}")
        return None


def failures(reports, faults, problems):
    found = []

    def add(check, item, detail, fault=None):
        if not any(entry[:3] == (check, item, detail) for entry in found):
            found.append((check, item, detail, fault))

    for single, lists in reports:
        mode = single["mode"]
        scene = f"{mode}/{single['corner']}"
        if "sdc_error" in single:
            add("flow_sdc", mode, f"the constraints of mode {mode} stopped with an error: {single['sdc_error']}")
        for message in lists["unmatched_constraint"]:
            quoted = re.search(r"'([^']*)'", message)
            add("flow_unmatched", quoted.group(1) if quoted else message.split()[0],
                f"a constraint of mode {mode} matches nothing: {message}")
        for endpoint in lists["unconstrained_endpoint"]:
            add("flow_unconstrained", endpoint, f"unconstrained endpoint in mode {mode}")
        for check, key in (("flow_setup", "setup_slack"), ("flow_hold", "hold_slack")):
            slack = number(single, key, problems)
            if slack is not None and slack < 0:
                total = single.get(key.replace("slack", "tns"), "?")
                add(check, scene, f"worst slack {slack:.3f} ns, total {total} ns at the {single['stage']} stage")

    single, lists = next(report for report in reports if report[0].get("layout_checks") == "1")
    if single.get("placement_legal") != "1":
        add("flow_placement", None, f"the placement is not legal: {single.get('placement_error', '')}")
    for name in lists["macro_unplaced"]:
        add("flow_macro_unplaced", name, "macro not placed")
    for name in lists["macro_outside_core"]:
        add("flow_macro_core", name, "macro outside the core")
    for name in lists["macro_off_grid"]:
        add("flow_macro_grid", name, f"macro off the manufacturing grid of {single.get('manufacturing_grid')} units")
    for pair in lists["macro_overlap"]:
        add("flow_macro_overlap", pair.replace(" ", ","), "macros overlap")
    for pin in lists["unconnected_supply_pin"]:
        add("flow_supply", pin, "supply pin without a net")

    if single["stage"] == "route":
        for net in lists["unrouted_net"]:
            add("flow_unrouted", net, "net without wires")
        for fault in faults:
            left, bottom, right, top = fault["box"]
            add("flow_drc", f"{fault['layer']}/{fault['kind']}/{left:.1f},{bottom:.1f}",
                f"rule violation in ({left}, {bottom}) - ({right}, {top}), {fault['sources'] or 'no sources given'}", fault)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="the flow report of each mode and corner")
    parser.add_argument("--name", required=True)
    parser.add_argument("--pending", action="append", default=[])
    parser.add_argument("--drc", action="append", default=[], help="the router's rule report")
    arguments = parser.parse_args()

    reports, problems = read_reports(arguments.reports)
    routed = not problems and reports[0][0]["stage"] == "route"
    violations = []
    if routed:
        if not arguments.drc:
            problems.append("a routed layout needs the router's rule report")
        for path in arguments.drc:
            violations += read_rule_report(path, problems)
    faults = distinct_faults(violations)
    found = failures(reports, faults, problems) if not problems else []
    for problem in problems:
        print(f"check_flow: {problem}")
    if problems:
        print(f"check_flow {arguments.name}: FAIL, the reports {' '.join(arguments.reports)} are incomplete")
        return 1

    layout = next(single for single, _ in reports if single.get("layout_checks") == "1")
    print(f"check_flow {arguments.name}: {layout['stage']} stage of {layout['design']}, {layout['macros']} macros, "
          f"{layout['supply_pins']} supply pins" + (f", {layout['routed_nets']} routed nets" if routed else "")
          + (f", {len(faults)} router violations" if routed else ""))
    for single, lists in reports:
        scene = f"{single['mode']}/{single['corner']}"
        print(f"check_flow {arguments.name} {scene}: setup {single['setup_slack']} ns, hold {single['hold_slack']} ns, "
              f"parasitics {single['parasitics']}")
        for entry in lists["path_delay_endpoint"]:
            endpoint, _, slack = entry.rpartition(" ")
            print(f"note: {scene} {endpoint} is bounded only by a path delay, setup slack {slack} ns")
        for warning in lists["sdc_warning"]:
            print(f"note: {scene} constraint warning {warning}")

    rows = [row for row in read_pending(arguments.pending) if matches(row["name"], arguments.name)]
    open_failures = {}
    listed = []
    for check, item, detail, fault in found:
        key = f"{arguments.name}/{check}" + (f"/{item}" if item is not None else "")
        covering = [row for row in rows if row_covers(row, arguments.name, check, item, fault)]
        for row in covering:
            row["used"] = True
        if covering:
            listed.append((key, detail))
        else:
            open_failures.setdefault(check, []).append((key, detail))

    for key, detail in listed:
        print(f"OPEN {key}  {detail}, listed in signoff/pending")
    for check, entries in open_failures.items():
        for key, detail in entries[:SHOWN]:
            print(f"FAIL {key}  {detail}")
        if len(entries) > SHOWN:
            print(f"FAIL {arguments.name}/{check}  and {len(entries) - SHOWN} more of this check")

    # A row whose check this stage does not run is left to the routed layout.
    row_faults = 0
    for row in rows:
        if row["check"] in ROUTED_CHECKS and not routed:
            print(f"note: the pending row {row['key']} is not judged before routing")
        elif row["check"] == "flow_drc" and row["place"] is None:
            print(f"FAIL {row['key']}  a pending row of a router violation must name its place, as LAYER/KIND/X,Y in um")
            row_faults += 1
        elif not row["used"]:
            print(f"FAIL {row['key']}  the pending row matches no failure: remove it")
            row_faults += 1

    count = sum(len(entries) for entries in open_failures.values()) + row_faults
    verdict = "FAIL" if count else "PASS"
    print(f"check_flow {arguments.name}: {verdict}, {count} failures, {len(listed)} pending")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
