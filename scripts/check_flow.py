import argparse
import re
import sys

REQUIRED = ["design", "stage", "corners", "parasitics", "clocks", "setup_slack", "setup_tns", "hold_slack",
            "hold_tns", "placement_legal", "macros", "core", "manufacturing_grid", "supply_pins", "complete"]
REQUIRED_ROUTED = ["routed_nets"]
SINGLE = set(REQUIRED + REQUIRED_ROUTED + ["sdc_error", "placement_error"])
LISTS = {"unmatched_constraint", "sdc_warning", "unconstrained_endpoint", "path_delay_endpoint", "macro_unplaced", "macro_outside_core",
         "macro_off_grid", "macro_overlap", "unconnected_supply_pin", "unrouted_net"}
SHOWN = 10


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
            problems.append(f"line {number} is not key=value: {line!r}")
        elif key in LISTS:
            lists[key].append(value)
        elif key in SINGLE and key not in single:
            single[key] = value
        else:
            problems.append(f"line {number} has an unknown or repeated key: {line!r}")
    needed = REQUIRED + (REQUIRED_ROUTED if single.get("stage") == "route" else [])
    for key in needed:
        if key not in single:
            problems.append(f"the report has no {key}")
    if single.get("stage") not in ("place", "cts", "route"):
        problems.append(f"unknown stage {single.get('stage')!r}")
    return single, lists, problems


def read_rule_report(path, problems):
    violations = []
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        problems.append(f"the router's rule report can't be read: {error}")
        return violations
    kind = None
    kinds = 0
    for line in lines:
        found = re.match(r"\s*violation type:\s*(.*\S)", line)
        if found:
            kind = found.group(1)
            kinds += 1
            continue
        found = re.search(r"bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - .* on Layer (\S+)", line)
        if found and kind:
            violations.append(f"{kind} {found.group(3)} {found.group(1)} {found.group(2)}")
            kind = None
    if kinds != len(violations):
        problems.append(f"{path} has {kinds} violations, of which {len(violations)} could be read")
    return violations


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
            rows.append({"key": key, "name": parts[0], "check": parts[1],
                         "item": parts[2] if len(parts) == 3 else None, "reason": reason.strip(), "used": False})
    return rows


def matches(pattern, text):
    expression = ".*".join(re.escape(piece) for piece in pattern.split("*"))
    return re.fullmatch(expression, text) is not None


def pending_row(rows, name, check, item):
    for row in rows:
        if not matches(row["name"], name) or row["check"] != check:
            continue
        if row["item"] is None or (item is not None and matches(row["item"], item)):
            row["used"] = True
            return row
    return None


def number(single, key, problems):
    try:
        return float(single[key])
    except (KeyError, ValueError):
        problems.append(f"{key} is not a number: {single.get(key)!r}")
        return None


def failures(single, lists, router_violations, problems):
    found = []

    def add(check, item, detail):
        found.append((check, item, detail))

    if "sdc_error" in single:
        add("flow_sdc", None, f"the constraints stopped with an error: {single['sdc_error']}")
    for message in lists["unmatched_constraint"]:
        quoted = re.search(r"'([^']*)'", message)
        add("flow_unmatched", quoted.group(1) if quoted else message.split()[0], f"a constraint matches nothing: {message}")
    for endpoint in lists["unconstrained_endpoint"]:
        add("flow_unconstrained", endpoint, "unconstrained endpoint")

    for check, key in (("flow_setup", "setup_slack"), ("flow_hold", "hold_slack")):
        slack = number(single, key, problems)
        if slack is not None and slack < 0:
            total = single.get(key.replace("slack", "tns"), "?")
            add(check, None, f"worst slack {slack:.3f} ns, total {total} ns at the {single.get('stage')} stage")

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

    if single.get("stage") == "route":
        for net in lists["unrouted_net"]:
            add("flow_unrouted", net, "net without wires")
        for violation in router_violations:
            kind, layer, x, y = violation.rsplit(" ", 3)
            add("flow_drc", f"{layer}/{kind.replace(' ', '_')}", f"rule violation at {x} {y}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--name", required=True)
    parser.add_argument("--pending", action="append", default=[])
    parser.add_argument("--drc", action="append", default=[], help="the router's rule report")
    arguments = parser.parse_args()

    single, lists, problems = read_report(arguments.report)
    router_violations = []
    if single.get("stage") == "route":
        if not arguments.drc:
            problems.append("a routed layout needs the router's rule report")
        for path in arguments.drc:
            router_violations += read_rule_report(path, problems)
    found = failures(single, lists, router_violations, problems) if not problems else []
    for problem in problems:
        print(f"check_flow: {problem}")
    if problems:
        print(f"check_flow {arguments.name}: FAIL, the report {arguments.report} is incomplete")
        return 1

    print(f"check_flow {arguments.name}: {single['stage']} stage of {single['design']}, corners {single['corners']}, "
          f"parasitics {single['parasitics']}, setup {single['setup_slack']} ns, hold {single['hold_slack']} ns, "
          f"{single['macros']} macros, {single['supply_pins']} supply pins"
          + (f", {single['routed_nets']} routed nets" if single["stage"] == "route" else ""))
    for entry in lists["path_delay_endpoint"]:
        endpoint, _, slack = entry.rpartition(" ")
        print(f"note: {endpoint} is bounded only by a path delay, setup slack {slack} ns")
    for warning in lists["sdc_warning"]:
        print(f"note: constraint warning {warning}")

    rows = read_pending(arguments.pending)
    open_failures = {}
    pending = 0
    for check, item, detail in found:
        key = f"{arguments.name}/{check}" + (f"/{item}" if item is not None else "")
        row = pending_row(rows, arguments.name, check, item)
        if row:
            pending += 1
            continue
        open_failures.setdefault(check, []).append((key, detail))

    for check, entries in open_failures.items():
        for key, detail in entries[:SHOWN]:
            print(f"FAIL {key}  {detail}")
        if len(entries) > SHOWN:
            print(f"FAIL {arguments.name}/{check}  and {len(entries) - SHOWN} more of this check")
    for row in rows:
        if matches(row["name"], arguments.name) and row["check"].startswith("flow_") and not row["used"]:
            print(f"note: the pending row {row['key']} matches no failure")

    count = sum(len(entries) for entries in open_failures.values())
    verdict = "FAIL" if count else "PASS"
    print(f"check_flow {arguments.name}: {verdict}, {count} failures, {pending} pending")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
