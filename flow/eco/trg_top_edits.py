"""Edit list that takes the start's routed netlist to the ECO's target netlist, as Tcl lists."""
import re
import sys

instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
declaration_pattern = re.compile(r"^\s*(wire|input|output|inout)\s+(\[\d+:\d+\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)


def odb_name(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def read(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    for match in instance_pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "inout", "module", "assign"):
            continue
        connections = {}
        for pin, net in pin_pattern.findall(pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if bit:
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = odb_name(bit)
            elif net:
                connections[pin] = odb_name(net)
        instances[odb_name(name)] = (master, connections)
    nets = set()
    for kind, width, name in declaration_pattern.findall(body):
        if width:
            high, low = (int(x) for x in width.strip()[1:-1].split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                nets.add(f"{name}[{bit}]")
        else:
            nets.add(odb_name(name))
    for master, pins in instances.values():
        nets.update(pins.values())
    return instances, nets


def brace(text):
    assert "{" not in text and "}" not in text and not text.endswith("\\")
    return "{" + text + "}"


if len(sys.argv) != 4:
    sys.exit('usage: trg_top_edits.py START.v TARGET.v EDITS.tcl')
old, old_nets = read(sys.argv[1])
new, new_nets = read(sys.argv[2])

# The start's port buffers stay on their ports, with the target's loads and drivers of a port
# moved behind them; the cones from synthesis meet the ports directly.
ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s*)?(\S+)\s*;", open(sys.argv[1]).read(), re.M))
port_bits = {net for net in old_nets if net.split("[")[0] in ports or net in ports}
kept_buffers = 0
for name, (master, pins) in old.items():
    if not re.fullmatch(r"(input|output)\d+", name) or not master.startswith("sg13g2_buf_"):
        continue
    if name.startswith("input") and pins.get("A") in port_bits:
        port, inner, side = pins["A"], pins["X"], "A"
    elif name.startswith("output") and pins.get("X") in port_bits:
        port, inner, side = pins["X"], pins["A"], "X"
    else:
        continue
    new[name] = (master, dict(pins))
    new_nets.add(inner)
    for other, (other_master, other_pins) in new.items():
        if other == name:
            continue
        for pin, net in other_pins.items():
            if net == port:
                other_pins[pin] = inner
    kept_buffers += 1
removed = sorted(name for name in old if name not in new or old[name][0] != new[name][0])
added = sorted(name for name in new if name not in old or old[name][0] != new[name][0])
rewired = sorted(name for name in new if name in old and old[name][0] == new[name][0] and old[name][1] != new[name][1])

with open(sys.argv[3], "w") as out:
    out.write("set edit_removed {\n" + "\n".join(brace(name) for name in removed) + "\n}\n")
    out.write("set edit_added {\n" + "\n".join(f"{brace(name)} {new[name][0]}" for name in added) + "\n}\n")
    out.write("set edit_nets {\n" + "\n".join(brace(name) for name in sorted(new_nets - old_nets)) + "\n}\n")
    out.write("set edit_gone_nets {\n" + "\n".join(brace(name) for name in sorted(old_nets - new_nets)) + "\n}\n")
    out.write("set edit_pins {\n")
    for name in added + rewired:
        master, pins = new[name]
        old_pins = old[name][1] if name in rewired else {}
        for pin in sorted(set(pins) | set(old_pins)):
            if pins.get(pin) != old_pins.get(pin):
                out.write(f"{brace(name)} {pin} {brace(pins.get(pin, ''))}\n")
    out.write("}\n")
print(f"port buffers {kept_buffers} old {len(old)} new {len(new)} removed {len(removed)} added {len(added)} rewired {len(rewired)} "
      f"new nets {len(new_nets - old_nets)} gone nets {len(old_nets - new_nets)}")
