import argparse
import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
LATCH = re.compile(r"^sg13g2_dl[lh]r?q?_1$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


def tokens(text):
    for match in TOKEN.finditer(text):
        yield match.group(0)


def read_range(stream, token):
    if token != "[":
        return None, token
    msb = int(next(stream))
    if next(stream) != ":":
        raise NetlistError("range without ':'")
    lsb = int(next(stream))
    if next(stream) != "]":
        raise NetlistError("range without ']'")
    return (msb, lsb), next(stream)


def read_expression(stream, token):
    """The bits of a connection, most significant first, and the token behind it."""
    if token == "{":
        bits = []
        token = next(stream)
        while token != "}":
            part, token = read_expression(stream, token)
            bits.extend(part)
            if token == ",":
                token = next(stream)
        return bits, next(stream)
    if token == ")":
        return [], token
    if "'" in token:
        width, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"constant{(number >> i) & 1}" for i in reversed(range(int(width)))], next(stream)
    name = net_name(token)
    token = next(stream)
    if token == "[":
        index = next(stream)
        token = next(stream)
        if token == ":":
            lsb = int(next(stream))
            if next(stream) != "]":
                raise NetlistError(f"bad part select of {name}")
            return [f"{name}[{i}]" for i in range(int(index), lsb - 1, -1)], next(stream)
        if token != "]":
            raise NetlistError(f"bad bit select of {name}")
        return [f"{name}[{index}]"], next(stream)
    return [name], token


def parse(path, modules):
    with open(path) as handle:
        stream = tokens(handle.read())
    module = None
    for token in stream:
        if token == "module":
            module = Module(net_name(next(stream)))
            while next(stream) != ";":
                pass
            modules[module.name] = module
        elif token == "endmodule":
            module = None
        elif module is None:
            raise NetlistError(f"{path}: '{token}' outside a module")
        elif token in ("input", "output", "inout"):
            width, token = read_range(stream, next(stream))
            while True:
                module.ports[net_name(token)] = width
                token = next(stream)
                if token == ";":
                    break
                if token != ",":
                    raise NetlistError(f"{path}: bad port list near '{token}'")
                token = next(stream)
        elif token == "wire":
            while next(stream) != ";":
                pass
        elif token == "assign":
            raise NetlistError(f"{path}: assign statements are not read")
        else:
            master = token
            instance = net_name(next(stream))
            if next(stream) != "(":
                raise NetlistError(f"{path}: instance {instance} without connections")
            pins = {}
            token = next(stream)
            while token != ")":
                if token != ".":
                    raise NetlistError(f"{path}: {instance}: unexpected '{token}'")
                pin = net_name(next(stream))
                if next(stream) != "(":
                    raise NetlistError(f"{path}: {instance}.{pin} without '('")
                bits, token = read_expression(stream, next(stream))
                if token != ")":
                    raise NetlistError(f"{path}: {instance}.{pin} not closed")
                pins[pin] = bits
                token = next(stream)
                if token == ",":
                    token = next(stream)
            if next(stream) != ";":
                raise NetlistError(f"{path}: {instance} not ended by ';'")
            module.instances.append((master, instance, pins))


def pin_bits(modules, master, pin, bits):
    """{pin bit name: net} for a connection. A bus of a cell or macro is taken as [N-1:0]."""
    width = modules[master].ports.get(pin) if master in modules else None
    if width is None:
        if len(bits) == 1:
            return {pin: bits[0]}
        width = (len(bits) - 1, 0)
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    indices = list(range(msb, lsb + step, step))
    if len(indices) != len(bits):
        raise NetlistError(f"{master}.{pin}: {len(bits)} bits on a {len(indices)}-bit port")
    return {f"{pin}[{i}]": net for i, net in zip(indices, bits)}


def chain_count(module):
    """Chains of a module, one for each bit of its scan_in and scan_out ports."""
    widths = [module.ports.get(port, "missing") for port in ("scan_in", "scan_out")]
    if "missing" in widths or None in widths or widths[0] != widths[1]:
        raise NetlistError(f"{module.name}: scan_in and scan_out are not buses of one width")
    msb, lsb = widths[0]
    return abs(msb - lsb) + 1


class Chains:
    def __init__(self, modules, top, partition_lengths):
        self.modules = modules
        self.module = modules[top]
        self.partitions = partition_lengths
        self.sinks = {}
        for master, instance, pins in self.module.instances:
            for pin, bits in pins.items():
                for bit, net in pin_bits(modules, master, pin, bits).items():
                    self.sinks.setdefault(net, []).append((master, instance, bit, pins))

    def output_net(self, pins, name):
        bits = pins.get(name)
        if not bits or len(bits) != 1:
            raise NetlistError(f"output {name} not connected")
        return bits[0]

    def next_stages(self, net, inverted, seen):
        """The chain elements that the net feeds, through buffers and inverters."""
        found = []
        for master, instance, pin, pins in self.sinks.get(net, []):
            if BUFFER.match(master) and pin == "A":
                found += self.follow(self.output_net(pins, "X"), inverted, seen)
            elif INVERTER.match(master) and pin == "A":
                found += self.follow(self.output_net(pins, "Y"), not inverted, seen)
            elif pin == "SCD":
                found.append(("flop", instance, self.output_net(pins, "Q"), inverted))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", instance, self.output_net(pins, "Q"), inverted))
            elif master in self.partitions and pin.startswith("scan_in["):
                chain = int(pin[len("scan_in["):-1])
                outputs = pin_bits(self.modules, master, "scan_out", pins["scan_out"])
                found.append((("partition", master, chain), instance, outputs[f"scan_out[{chain}]"], inverted))
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, None, inverted))
        return found

    def follow(self, net, inverted, seen):
        if net in seen:
            raise NetlistError(f"net {net} reached twice")
        seen.add(net)
        return self.next_stages(net, inverted, seen)

    def trace(self, chain):
        net = f"scan_in[{chain}]"
        inverted = False
        flops = 0
        latches = 0
        segments = []
        passed = set()
        while True:
            stages = self.follow(net, inverted, set())
            if len(stages) != 1:
                names = ", ".join(str(stage[1]) for stage in stages) or "nothing"
                raise NetlistError(f"chain {chain}: net {net} feeds {names}, not one chain element")
            kind, name, net, inverted = stages[0]
            if (kind, name) in passed:
                raise NetlistError(f"chain {chain} passes {name} twice")
            passed.add((kind, name))
            if kind == "port":
                return {"flops": flops, "latches": latches, "inverted": inverted, "end": name, "segments": segments}
            if kind == "flop":
                flops += 1
            elif kind == "latch":
                latches += 1
            else:
                length = self.partitions[kind[1]][kind[2]]
                segments.append(f"{name}/scan_in[{kind[2]}]:{length}")
                flops += length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", help="module traced first, whose chains the top passes through")
    parser.add_argument("--report", required=True)
    parser.add_argument("--arguments", required=True, help="run-time arguments of the bench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = {}
    try:
        for path in options.netlists:
            parse(path, modules)
        for name in [options.top] + ([options.partition] if options.partition else []):
            if name not in modules:
                raise NetlistError(f"no module {name} in {' '.join(options.netlists)}")

        partition_lengths = {}
        lines = []
        if options.partition:
            traced = Chains(modules, options.partition, {})
            lengths = []
            for chain in range(chain_count(modules[options.partition])):
                result = traced.trace(chain)
                if result["end"] != f"scan_out[{chain}]" or result["inverted"] or result["latches"]:
                    raise NetlistError(f"{options.partition} chain {chain} ends at {result['end']}"
                                       f" with {result['latches']} latches, inverted {result['inverted']}")
                lengths.append(result["flops"])
                lines.append(f"{options.partition} chain {chain} {result['flops']} flops")
            partition_lengths[options.partition] = lengths

        traced = Chains(modules, options.top, partition_lengths)
        chains = chain_count(modules[options.top])
        arguments = [f"+chains={chains}"]
        for chain in range(chains):
            result = traced.trace(chain)
            if result["end"] != f"scan_out[{chain}]":
                raise NetlistError(f"{options.top} chain {chain} ends at {result['end']}")
            lines.append(f"{options.top} chain {chain} {result['flops']} flops {result['latches']} latches"
                         f" inverted {int(result['inverted'])} through {' '.join(result['segments']) or 'no partition'}")
            arguments += [f"+length{chain}={result['flops']}", f"+inverted{chain}={int(result['inverted'])}"]
    except (NetlistError, StopIteration, ValueError, KeyError) as error:
        print(f"chains: {error or 'netlist ends early'}", file=sys.stderr)
        return 1

    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(options.arguments, "w") as handle:
        handle.write(" ".join(arguments) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
