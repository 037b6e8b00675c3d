"""Target netlist of the top's functional ECO.

The routed netlist of release 1.0 takes, for each register, macro and output port input whose
logic cone differs between the two synthesized netlists, the new netlist's cone. New registers
become scan flops on the clock, reset and scan enable nets of a register of the same module,
and join the scan chain in front of it. The layout step then has the routed design take on
this netlist, and keeps every cell and wire that still serves.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
PREFIX = "eco_"


class Library:
    """Pin directions, clock pins and sequential cells from Liberty."""

    def __init__(self, paths):
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.clocks = defaultdict(set)
        self.functions = {}
        self.sequential = set()
        for path in paths:
            self.read(path)

    def read(self, path):
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            body = self.block(text, match.end() - 1)
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) \
                    or "clock_gating_integrated_cell" in body or "is_macro_cell : true" in body:
                self.sequential.add(cell)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)\s*\{", body):
                pin_body = self.block(body, pin.end() - 1)
                own = pin_body
                while True:
                    inner = re.sub(r"\{[^{}]*\}", "", own)
                    if inner == own:
                        break
                    own = inner
                direction = re.search(r"direction\s*:\s*\"?(\w+)", own)
                name = pin.group(1)
                if direction and direction.group(1) == "output":
                    self.outputs[cell].add(name)
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", own)
                    if function:
                        self.functions[(cell, name)] = function.group(1).strip()
                elif direction:
                    self.inputs[cell].add(name)
                if re.search(r"clock\s*:\s*true", own):
                    self.clocks[cell].add(name)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = self.block(body, bus.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                target = self.outputs if direction and direction.group(1) == "output" else self.inputs
                for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", bus_body):
                    target[cell].add(pin.group(1))
                target[cell].add(bus.group(1) + "[*]")
            if "is_macro_cell" in body or cell.startswith("RM_IHPSG13") or not cell.startswith("sg13g2_"):
                self.sequential.add(cell)

    @staticmethod
    def block(text, start):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[start + 1:index]
        return text[start + 1:]

    def is_output(self, cell, pin):
        if pin in self.outputs[cell]:
            return True
        base = re.sub(r"\[\d+\]$", "[*]", pin)
        return base in self.outputs[cell]

    def is_buffer(self, cell):
        outputs = self.outputs[cell]
        inputs = self.inputs[cell]
        if cell in self.sequential or len(outputs) != 1 or len(inputs) != 1:
            return False
        return self.functions.get((cell, next(iter(outputs)))) == next(iter(inputs))


class Netlist:
    """One flat module of a gate netlist."""

    def __init__(self, path):
        text = open(path).read()
        self.text = text
        body = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        self.buses = {}
        for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    self.buses[name] = max(high, low) + 1
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.instances = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", re.M | re.S)
        for master, name, connections in pattern.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
                if value.startswith("{"):
                    bits = [clean(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", value)]
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                    continue
                net = clean(value)
                if net in self.buses:
                    for index in range(self.buses[net]):
                        pins[f"{pin}[{index}]"] = f"{net}[{index}]"
                elif net:
                    pins[pin] = net
            self.instances[clean(name)] = [master, pins]

    def drivers_and_loads(self, library):
        drivers = {}
        loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                drivers[port] = ("port", port)
            else:
                loads[port].append(("port", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if library.is_output(master, pin):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        return drivers, loads


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


PORT_BITS = set()


def escape(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name) or name in PORT_BITS:
        return name
    return "\\" + name + " "


class Cones:
    """Hashes of each net's logic cone, up to registers, macros and ports.

    Buffers are seen through and cell sizes left out, as synthesis buffers and sizes the whole
    netlist anew.
    """

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.drivers, self.loads = netlist.drivers_and_loads(library)
        self.memo = {}

    def hash(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.memo[current] = "open"
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.memo[current] = "port:" + pin
                stack.pop()
                continue
            master, pins = self.netlist.instances[name]
            if master in self.library.sequential:
                self.memo[current] = f"reg:{name}:{pin}"
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if not self.library.is_output(master, p))
            waiting = [n for _, n in inputs if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            if self.library.is_buffer(master):
                self.memo[current] = self.memo[inputs[0][1]]
            else:
                key = re.sub(r"_\d+$", "", master) + ":" + pin + "(" + ",".join(p + "=" + self.memo[n] for p, n in inputs) + ")"
                self.memo[current] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def endpoints(netlist, library):
    """Register, clock gate and macro inputs other than clocks, and output ports."""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if master not in library.sequential:
            continue
        for pin, net in pins.items():
            if library.is_output(master, pin) or pin in library.clocks[master]:
                continue
            found[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("port", port)] = port
    return found


def grouped(pins):
    """Connections as written, bus pins as concatenations from the highest bit."""
    buses = defaultdict(dict)
    for pin, net in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match:
            buses[match.group(1)][int(match.group(2))] = net
        else:
            yield pin, escape(net)
    for pin, bits in sorted(buses.items()):
        if sorted(bits) != list(range(len(bits))):
            sys.exit(f"eco netlist: bus pin {pin} has open bits")
        yield pin, "{" + ", ".join(escape(bits[index]) for index in reversed(range(len(bits)))) + "}"


def module_of(name):
    return name.rsplit(".", 1)[0] if "." in name else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist synthesized from the start's RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the start")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    library = Library(options.liberty)
    old = Netlist(options.old)
    new = Netlist(options.new)
    routed = Netlist(options.routed)

    # Synthesis names a register by its RTL name and the kind of flop it inferred, so a register
    # that gains an enable comes under another name. It keeps its routed name and place.
    base = lambda name: name.split("$", 1)[0]
    old_by_base = defaultdict(list)
    for name, (master, _) in old.instances.items():
        if master in SCAN_TWINS:
            old_by_base[base(name)].append(name)
    renamed = {}
    for name, (master, _) in new.instances.items():
        if master in SCAN_TWINS and name not in old.instances and len(old_by_base.get(base(name), [])) == 1:
            previous = old_by_base[base(name)][0]
            if previous not in new.instances:
                renamed[name] = previous
    new.instances = {renamed.get(name, name): cell for name, cell in new.instances.items()}
    old_cones = Cones(old, library)
    new_cones = Cones(new, library)
    routed_drivers, routed_loads = routed.drivers_and_loads(library)

    old_ends = endpoints(old, library)
    new_ends = endpoints(new, library)
    sequential = lambda netlist: {n for n, (m, _) in netlist.instances.items() if m in library.sequential}
    old_registers = sequential(old)
    new_registers = sequential(new)
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    for name in added + removed:
        master = (new.instances.get(name) or old.instances[name])[0]
        if master not in SCAN_TWINS:
            sys.exit(f"eco netlist: {name} ({master}) comes or goes, and only plain flops can")
    missing = [name for name in old_registers if name not in routed.instances]
    if missing:
        sys.exit(f"eco netlist: {len(missing)} registers of the old netlist are not in the routed one, such as {missing[0]}")

    changed = []
    for key, net in sorted(new_ends.items()):
        name, pin = key
        if name in added:
            continue
        if key not in old_ends or old_cones.hash(old_ends[key]) != new_cones.hash(net):
            changed.append(key)
    # a register that synthesis only sized otherwise keeps the routed cell
    family = lambda master: re.sub(r"_\d+$", "", master)
    remastered = [n for n in new_registers & old_registers
                  if family(new.instances[n][0]) != family(old.instances[n][0])]
    if remastered:
        sys.exit(f"eco netlist: {len(remastered)} registers change their cell, such as {remastered[0]}")

    instances = {name: [master, dict(pins)] for name, (master, pins) in routed.instances.items()}
    new_nets = set()

    # nets of the new netlist that the target already has
    def routed_pin_net(instance, pin):
        pins = instances[instance][1]
        if pin not in pins:
            net = f"{PREFIX}{instance}_{pin}"
            pins[pin] = net
            new_nets.add(net)
        return pins[pin]

    def port_net(port):
        loads = routed_loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "port":
            master, pins = routed.instances[loads[0][0]]
            if library.is_buffer(master):
                return next(n for p, n in pins.items() if library.is_output(master, p))
        return port

    copied = {}

    def target_net(net):
        """The target's net for a net of the new netlist, copying its cone where needed."""
        driver = new_cones.drivers.get(net)
        if driver is None:
            sys.exit(f"eco netlist: {net} has no driver in the new netlist")
        name, pin = driver
        if name == "port":
            return port_net(pin)
        master, pins = new.instances[name]
        if master in library.sequential:
            if name in added:
                return f"{PREFIX}{net}"
            return routed_pin_net(name, pin)
        if name not in copied:
            copied[name] = None
            connections = {}
            for p, n in pins.items():
                if library.is_output(master, p):
                    connections[p] = f"{PREFIX}{n}"
                    new_nets.add(f"{PREFIX}{n}")
            for p, n in pins.items():
                if not library.is_output(master, p):
                    connections[p] = target_net(n)
            copied[name] = connections
            instances[f"{PREFIX}{name}"] = [master, connections]
        return f"{PREFIX}{net}"

    sys.setrecursionlimit(100000)
    released = []

    # changed inputs take the new cones
    for name, pin in changed:
        net = target_net(new_ends[(name, pin)])
        if name == "port":
            driver = routed_drivers.get(pin)
            master = routed.instances[driver[0]][0] if driver and driver[0] != "port" else ""
            if not library.is_buffer(master):
                sys.exit(f"eco netlist: output {pin} has no port buffer to take its new cone")
            buffer_pins = instances[driver[0]][1]
            input_pin = next(p for p in buffer_pins if not library.is_output(master, p))
            released.append(buffer_pins[input_pin])
            buffer_pins[input_pin] = net
            continue
        pins = instances[name][1]
        if pin in pins:
            released.append(pins[pin])
        pins[pin] = net

    # new registers, on the nets of a register of the same module and clock
    def reference(name):
        master, pins = new.instances[name]
        clock_pin = next(iter(library.clocks[master]))
        clock = pins[clock_pin]
        candidates = [n for n, (m, p) in new.instances.items()
                      if n in old_registers and m in SCAN_TWINS and p.get(clock_pin) == clock]
        if not candidates:
            sys.exit(f"eco netlist: no register shares the clock of {name}")
        module = module_of(name)
        candidates.sort(key=lambda n: (module_of(n) != module, n))
        return candidates[0]

    chains = defaultdict(list)
    for name in added:
        master, pins = new.instances[name]
        twin = SCAN_TWINS[master]
        anchor = reference(name)
        anchor_pins = instances[anchor][1]
        connections = {}
        for pin, net in pins.items():
            if library.is_output(master, pin):
                connections[pin] = f"{PREFIX}{net}"
                new_nets.add(f"{PREFIX}{net}")
            elif pin in library.clocks[master]:
                connections[pin] = anchor_pins[pin]
            elif pin == "RESET_B" and new.instances[anchor][1].get("RESET_B") == net:
                connections[pin] = anchor_pins["RESET_B"]
        connections["SCE"] = anchor_pins["SCE"]
        instances[name] = [twin, connections]
        chains[anchor].append(name)
    for name in added:
        master, pins = new.instances[name]
        connections = instances[name][1]
        for pin, net in pins.items():
            if pin not in connections:
                connections[pin] = target_net(net)

    # new registers enter the chain in front of their reference register
    for anchor, names in chains.items():
        anchor_pins = instances[anchor][1]
        net = anchor_pins["SCD"]
        for name in names:
            instances[name][1]["SCD"] = net
            net = instances[name][1]["Q"] if "Q" in instances[name][1] else routed_pin_net(name, "Q")
        anchor_pins["SCD"] = net

    # registers that go leave the chain, which passes on to the next register
    for name in removed:
        pins = instances.pop(name)[1]
        for pin, net in pins.items():
            if library.is_output(routed.instances[name][0], pin):
                for load, load_pin in routed_loads.get(net, []):
                    if load_pin == "SCD" and load in instances:
                        instances[load][1]["SCD"] = pins["SCD"]
            else:
                released.append(net)

    # gates that drive nothing any more go
    loads = defaultdict(int)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if library.is_output(master, pin):
                drivers[net] = name
            else:
                loads[net] += 1
    for port, direction in routed.ports.items():
        if direction == "output":
            loads[port] += 1
    swept = []
    work = list(released)
    while work:
        net = work.pop()
        if loads[net] > 0 or net not in drivers:
            continue
        name = drivers[net]
        if name not in instances:
            continue
        master, pins = instances[name]
        if master in library.sequential:
            continue
        outputs = [n for p, n in pins.items() if library.is_output(master, p)]
        if any(loads[n] > 0 for n in outputs):
            continue
        del instances[name]
        swept.append(name)
        for pin, n in pins.items():
            if not library.is_output(master, pin):
                loads[n] -= 1
                work.append(n)

    # the target netlist, with the routed netlist's ports
    header = re.search(r"module\s+\w+\s*\(.*?\);", routed.text, re.S).group(0)
    declarations = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", routed.text, re.M)
    nets = set()
    for master, pins in instances.values():
        nets.update(pins.values())
    PORT_BITS.update(port for port in routed.ports if port.endswith("]"))
    port_bases = {re.sub(r"\[\d+\]$", "", port) for port in routed.ports}
    with open(options.out, "w") as out:
        out.write(header + "\n")
        for line in declarations:
            out.write(line.strip() + "\n")
        for net in sorted(nets):
            if net not in routed.ports and re.sub(r"\[\d+\]$", "", net) not in port_bases:
                out.write(f" wire {escape(net)};\n")
        for name in sorted(instances):
            master, pins = instances[name]
            connections = ", ".join(f".{pin}({value})" for pin, value in grouped(pins))
            out.write(f" {master} {escape(name)} ({connections});\n")
        out.write("endmodule\n")

    with open(options.report, "w") as report:
        report.write(f"changed inputs {len(changed)}\n")
        for name, pin in changed:
            report.write(f"  {name}/{pin}\n")
        report.write(f"registers added {len(added)}\n")
        for name in added:
            report.write(f"  {name} {instances[name][0]} chained before {next(a for a, n in chains.items() if name in n)}\n")
        report.write(f"registers removed {len(removed)}\n")
        for name in removed:
            report.write(f"  {name}\n")
        report.write(f"registers renamed by synthesis, kept under their routed names {len(renamed)}\n")
        for name, previous in sorted(renamed.items()):
            report.write(f"  {name} as {previous}\n")
        report.write(f"gates copied {len(copied)}\n")
        report.write(f"gates swept {len(swept)}\n")
    print(f"eco netlist: {len(changed)} changed inputs, {len(added)} registers added, {len(removed)} removed, "
          f"{len(renamed)} renamed, "
          f"{len(copied)} gates copied, {len(swept)} swept")


if __name__ == "__main__":
    main()
