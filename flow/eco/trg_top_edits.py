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

# The start's buffers on its input ports stay, with the target's loads of a port moved behind them;
# the cones from synthesis meet the ports directly. Output buffers are already in the target.
header = open(sys.argv[1]).read()
inputs = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?(\S+)\s*;", header, re.M))
kept_buffers = 0
for port in sorted(net for net in old_nets if net.split("[")[0] in inputs):
    loads = [(name, pin) for name, (master, pins) in old.items() for pin, net in pins.items()
             if net == port and master != "sg13g2_antennanp"]
    if len(loads) != 1 or loads[0][1] != "A" or not old[loads[0][0]][0].startswith("sg13g2_buf_"):
        continue
    buffer = loads[0][0]
    inner = old[buffer][1]["X"]
    new[buffer] = (old[buffer][0], dict(old[buffer][1]))
    new_nets.add(inner)
    for name, (master, pins) in new.items():
        if name == buffer or master == "sg13g2_antennanp":
            continue
        for pin, net in pins.items():
            if net == port:
                pins[pin] = inner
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
