#!/usr/bin/env python3
# make eco-netmatch (flow/eco.mk), or python3 scripts/eco/netmatch.py check|find|extract --netlist NETLIST --rtl RTL
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def log(message):
    print(message, file=sys.stderr, flush=True)


# liberty functions

def liberty_cells(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;'
                       r'|\w+\s*\((?:"(?:[^"\\]|\\.)*"|[^)"])*\)\s*;', re.S)
    cells = {}
    stack = []
    cell = pin = None
    for match in token.finditer(text):
        if match.group(1):
            group, name = match.group(1), match.group(2).strip().strip('"')
            stack.append(group)
            if group == 'cell':
                cell = cells.setdefault(name, {'pins': {}, 'state': None})
            elif group == 'pin' and cell is not None and len(stack) == 3:
                pin = cell['pins'].setdefault(name, {})
            elif group in ('ff', 'latch', 'statetable') and cell is not None and len(stack) == 3:
                cell['state'] = {'kind': group}
            continue
        if match.group(0) == '}':
            group = stack.pop() if stack else None
            if group == 'cell':
                cell = None
            elif group == 'pin' and len(stack) == 2:
                pin = None
            continue
        if match.group(3) and cell is not None:
            key, value = match.group(3), match.group(4).strip().strip('"')
            where = stack[-1] if stack else None
            if where == 'pin' and pin is not None and len(stack) == 3:
                pin[key] = value
            elif where in ('ff', 'latch') and cell['state'] is not None and len(stack) == 3:
                cell['state'][key] = value
            elif where == 'cell':
                cell[key] = value
    return cells


def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*+^()&|]", expression)
    position = [0]
    names = []

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        item = take()
        if item == '!':
            result = '(M^%s)' % primary()
        elif item == '(':
            result = expr_or()
            take()
        elif item == '0':
            result = '0'
        elif item == '1':
            result = 'M'
        else:
            if item not in names:
                names.append(item)
            result = 'v[%r]' % item
        while peek() == "'":
            take()
            result = '(M^%s)' % result
        return result

    def term():
        result = primary()
        while peek() == '^':
            take()
            result = '(%s^%s)' % (result, primary())
        return result

    def expr_and():
        result = term()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', ')')):
            if peek() in ('*', '&'):
                take()
            result = '(%s&%s)' % (result, term())
        return result

    def expr_or():
        result = expr_and()
        while peek() in ('+', '|'):
            take()
            result = '(%s|%s)' % (result, expr_and())
        return result

    code = expr_or()
    return names, code


# shared circuit form: nets are strings, gates are (output, code, inputs) with code over v[...] and M

class Circuit:
    def __init__(self):
        self.gates = {}
        self.cuts = {}
        self.constants = {}
        self.endpoints = {}
        self.names = {}
        self.flops = {}
        self.sinks = {}

    def gate(self, output, code, inputs):
        if output in self.gates or output in self.cuts:
            raise SystemExit('net %s has two drivers' % output)
        self.gates[output] = (code, inputs)

    def order(self):
        done = set(self.cuts) | set(self.constants)
        order = []
        for root in self.gates:
            if root in done:
                continue
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded:
                    done.add(net)
                    order.append(net)
                    continue
                stack.append((net, True))
                for source in self.gates[net][1].values():
                    if source not in done and source in self.gates:
                        stack.append((source, False))
        return order

    def simulate(self, patterns, mask):
        values = dict(self.constants)
        for net, key in self.cuts.items():
            values[net] = patterns(key)
        compiled = {}
        for net in self.order():
            code, inputs = self.gates[net]
            function = compiled.get(code)
            if function is None:
                function = compiled[code] = eval('lambda v, M: ' + code)
            values[net] = function({pin: values.get(source, 0) for pin, source in inputs.items()}, mask)
        return values


def bit_names(name, width, offset=0, upto=False):
    if width == 1 and offset == 0:
        return [name]
    if upto:
        return ['%s[%d]' % (name, offset + width - 1 - i) for i in range(width)]
    return ['%s[%d]' % (name, offset + i) for i in range(width)]


# routed netlist

def read_netlist(path, cells, boxes):
    text = open(path).read()
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', text, flags=re.S)
    token = re.compile(r"\\(\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")
    tokens = []
    for match in token.finditer(text):
        if match.group(1) is not None:
            tokens.append(('id', match.group(1)))
        elif match.group(2) is not None:
            tokens.append(('const', match.group(2)))
        elif match.group(3) is not None:
            tokens.append(('id', match.group(3)))
        elif match.group(4) is not None:
            tokens.append(('num', match.group(4)))
        else:
            tokens.append(('punct', match.group(5)))

    circuit = Circuit()
    buses = {}
    ports = []
    instances = []
    position = 0

    def net_list(start):
        kind, value = tokens[start]
        if value == '{':
            bits, index = [], start + 1
            while tokens[index][1] != '}':
                part, index = net_list(index)
                bits.extend(part)
                if tokens[index][1] == ',':
                    index += 1
            return bits, index + 1
        if kind == 'const':
            width, digits = value.split("'")
            number = int(digits[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[digits[0].lower()])
            return ['1' if number >> i & 1 else '0' for i in reversed(range(int(width)))], start + 1
        if tokens[start + 1][1] == '[':
            return ['%s[%s]' % (value, tokens[start + 2][1])], start + 4
        if value in buses:
            high, low = buses[value]
            step = -1 if high >= low else 1
            return ['%s[%d]' % (value, i) for i in range(high, low + step, step)], start + 1
        return [value], start + 1

    while position < len(tokens):
        kind, value = tokens[position]
        if value in ('module', 'endmodule'):
            while position < len(tokens) and tokens[position][1] not in (';',) and value == 'module':
                position += 1
            position += 1
            continue
        if value in ('input', 'output', 'inout', 'wire'):
            position += 1
            bus = None
            if tokens[position][1] == '[':
                bus = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                position += 5
            while tokens[position][1] != ';':
                if tokens[position][0] == 'id':
                    name = tokens[position][1]
                    if bus:
                        buses[name] = bus
                    if value != 'wire':
                        ports.append((value, name, bus))
                position += 1
            position += 1
            continue
        if value == 'assign':
            raise SystemExit('netlist: assign statements are not read')
        cell_type, instance = value, tokens[position + 1][1]
        position += 2
        if tokens[position][1] == '#':
            raise SystemExit('netlist: parameterized instance %s' % instance)
        position += 1
        pins = {}
        while tokens[position][1] != ')':
            if tokens[position][1] == ',':
                position += 1
                continue
            pin = tokens[position + 1][1]
            position += 3
            if tokens[position][1] == ')':
                bits = []
            else:
                bits, position = net_list(position)
            pins[pin] = bits
            position += 1
        position += 2
        instances.append((cell_type, instance, pins))

    for direction, name, bus in ports:
        width = abs(bus[0] - bus[1]) + 1 if bus else 1
        names = bit_names(name, width, min(bus) if bus else 0)
        if direction == 'input':
            for bit in names:
                circuit.cuts[bit] = 'port:' + bit
        else:
            for bit in names:
                circuit.endpoints['port:' + bit] = bit
    circuit.ports = ports

    for cell_type, instance, pins in instances:
        for pin, bits in pins.items():
            for index, bit in enumerate(reversed(bits)):
                circuit.sinks.setdefault(bit, []).append((instance, pin if len(bits) == 1 else '%s[%d]' % (pin, index)))
        if cell_type in boxes:
            for pin, bits in pins.items():
                direction = boxes[cell_type].get(pin)
                if direction is None:
                    raise SystemExit('netlist: %s has no pin %s' % (cell_type, pin))
                for index, bit in enumerate(reversed(bits)):
                    key = 'macro:%s.%s' % (instance, pin if len(bits) == 1 else '%s[%d]' % (pin, index))
                    if direction == 'output':
                        circuit.cuts[bit] = key
                    elif bit not in ('0', '1'):
                        circuit.endpoints[key] = bit
                    else:
                        circuit.endpoints[key] = bit
            continue
        cell = cells.get(cell_type)
        if cell is None:
            raise SystemExit('netlist: no liberty cell %s for %s' % (cell_type, instance))
        connected = {pin: bits[0] for pin, bits in pins.items() if bits}
        state = cell['state']
        if state and state['kind'] in ('ff', 'latch'):
            state_net = instance + '/IQ'
            circuit.flops[instance] = {'cell': cell_type, 'pins': connected, 'state': state_net,
                                       'kind': state['kind']}
            circuit.cuts[state_net] = 'netlist:' + instance
            if state['kind'] == 'ff':
                names, code = compile_function(state['next_state'])
                circuit.gate(instance + '/next', code, {name: connected.get(name, '0') for name in names})
        for pin, attributes in cell['pins'].items():
            if attributes.get('direction') != 'output' or pin not in connected:
                continue
            output = connected[pin]
            if 'function' not in attributes:
                # clock gate output, read only by clock pins, and its enable is a compare point
                circuit.constants[output] = 0
                for name, bits in connected.items():
                    if cell['pins'].get(name, {}).get('direction') == 'input' and name != 'CLK':
                        circuit.endpoints['gate:%s.%s' % (instance, name)] = bits
                continue
            function = attributes['function']
            if function in ('IQ', 'IQN'):
                code = "v['IQ']" if function == 'IQ' else "(M^v['IQ'])"
                circuit.gate(output, code, {'IQ': instance + '/IQ'})
                continue
            names, code = compile_function(function)
            circuit.gate(output, code, {name: connected.get(name, '0') for name in names})
    circuit.constants.update({'0': 0, '1': None})
    circuit.instances = {instance: (cell_type, pins) for cell_type, instance, pins in instances}
    return circuit


# yosys reference

REFERENCE_GATES = {
    '$_NOT_': "(M^v['A'])", '$_BUF_': "v['A']", '$_AND_': "(v['A']&v['B'])", '$_OR_': "(v['A']|v['B'])",
    '$_XOR_': "(v['A']^v['B'])", '$_NAND_': "(M^(v['A']&v['B']))", '$_NOR_': "(M^(v['A']|v['B']))",
    '$_XNOR_': "(M^(v['A']^v['B']))", '$_ANDNOT_': "(v['A']&(M^v['B']))", '$_ORNOT_': "(v['A']|(M^v['B']))",
    '$_MUX_': "((v['A']&(M^v['S']))|(v['B']&v['S']))",
}


def build_reference(rtl, out_json, log_file):
    environment = dict(os.environ, RTL_DIR=rtl, REFERENCE_JSON=out_json)
    environment.setdefault('PLATFORM_DIR', os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/ihp-sg13g2'))
    result = subprocess.run(['yosys', '-q', '-l', log_file, '-c', os.path.join(HERE, 'reference.tcl')],
                            env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0 or not os.path.exists(out_json):
        raise SystemExit('reference: yosys failed for %s, see %s' % (rtl, log_file))


def read_reference(path, cells):
    design = json.load(open(path))
    module = design['modules']['trg_top']
    boxes = {name: {port: data['direction'] for port, data in body['ports'].items()}
             for name, body in design['modules'].items()
             if name != 'trg_top' and not name.startswith('sg13g2_')}
    widths = {name: {port: len(data['bits']) for port, data in body['ports'].items()}
              for name, body in design['modules'].items()}
    circuit = Circuit()
    circuit.constants.update({'0': 0, '1': None, 'x': 0, 'z': 0})

    def net(bit):
        return bit if isinstance(bit, str) else 'n%d' % bit

    for name, data in module['netnames'].items():
        if data.get('hide_name'):
            continue
        for bit, bit_name in zip(data['bits'], bit_names(name, len(data['bits']), data.get('offset', 0),
                                                         bool(data.get('upto')))):
            if not isinstance(bit, str):
                circuit.names.setdefault(net(bit), []).append(bit_name)
    circuit.bus_bits = {name: [net(bit) for bit in data['bits']] for name, data in module['netnames'].items()
                        if not data.get('hide_name')}

    port_bits = {}
    for name, data in module['ports'].items():
        netname = module['netnames'].get(name, {})
        names = bit_names(name, len(data['bits']), netname.get('offset', 0), bool(netname.get('upto')))
        for bit, bit_name in zip(data['bits'], names):
            port_bits[bit_name] = net(bit)
            if data['direction'] == 'input':
                circuit.cuts[net(bit)] = 'port:' + bit_name
            else:
                circuit.endpoints['port:' + bit_name] = net(bit)
    circuit.port_bits = port_bits

    for instance, data in module['cells'].items():
        kind = data['type']
        connections = {pin: [net(bit) for bit in bits] for pin, bits in data['connections'].items()}
        for pin, bits in connections.items():
            for index, bit in enumerate(bits):
                circuit.sinks.setdefault(bit, []).append((instance, pin if len(bits) == 1 else '%s[%d]' % (pin, index)))
        if kind in REFERENCE_GATES:
            circuit.gate(connections['Y'][0], REFERENCE_GATES[kind],
                         {pin: bits[0] for pin, bits in connections.items() if pin != 'Y'})
            continue
        if kind.startswith(('$_DFF', '$_ALDFF', '$_DLATCH')):
            q = connections['Q'][0]
            circuit.cuts[q] = None
            if kind.startswith('$_DLATCH'):
                circuit.flops[q] = {'cell': kind, 'instance': instance, 'kind': 'latch'}
                continue
            next_net = 'next:' + q
            if 'E' in connections:
                polarity = kind.rstrip('_').split('_')[-1][-1]
                enable = "v['E']" if polarity == 'P' else "(M^v['E'])"
                circuit.gate(next_net, "((v['D']&%s)|(v['Q']&(M^%s)))" % (enable, enable),
                             {'D': connections['D'][0], 'E': connections['E'][0], 'Q': q})
            else:
                circuit.gate(next_net, "v['D']", {'D': connections['D'][0]})
            circuit.flops[q] = {'cell': kind, 'instance': instance, 'kind': 'ff', 'next': next_net,
                                'clock': connections.get('C', [None])[0]}
            continue
        if kind in cells:
            cell = cells[kind]
            for pin, attributes in cell['pins'].items():
                if attributes.get('direction') != 'output' or pin not in connections:
                    continue
                if 'function' not in attributes:
                    circuit.constants[connections[pin][0]] = 0
                    for name, bits in connections.items():
                        if cell['pins'].get(name, {}).get('direction') == 'input' and name != 'CLK':
                            circuit.endpoints['gate:%s.%s' % (instance, name)] = bits[0]
                    continue
                names, code = compile_function(attributes['function'])
                circuit.gate(connections[pin][0], code, {n: connections[n][0] for n in names})
            continue
        if kind in boxes:
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    key = 'macro:%s.%s' % (instance, pin if widths[kind][pin] == 1 else '%s[%d]' % (pin, index))
                    if boxes[kind][pin] == 'output':
                        circuit.cuts[bit] = key
                    else:
                        circuit.endpoints[key] = bit
            continue
        raise SystemExit('reference: cell type %s is not handled (%s)' % (kind, instance))
    return circuit, boxes


# patterns: half the vectors are unbiased, the rest are weighted towards 0 or 1 so that wide
# compares of state and inputs come out true often enough to be told apart from constants

def pattern_source(seed, width):
    quarter = width // 8
    segments = [(0, width // 2, 'and', 1)]
    start = width // 2
    for kind, depth in (('and', 3), ('or', 3), ('and', 6), ('or', 6)):
        segments.append((start, quarter, kind, depth))
        start += quarter
    held = {'port:scan_en': 0, 'port:test_mode': 0}
    cache = {}

    def draw(key):
        if key in held:
            return held[key]
        if key in cache:
            return cache[key]
        generator = random.Random('%s:%s' % (seed, key))
        value = 0
        for start, size, kind, depth in segments:
            part = generator.getrandbits(size)
            for _ in range(depth - 1):
                if kind == 'and':
                    part &= generator.getrandbits(size)
                else:
                    part |= generator.getrandbits(size)
            value |= part << start
        cache[key] = value
        return value
    return draw


# flop matching

def match_flops(netlist, reference):
    by_name = {}
    for q in reference.flops:
        for name in reference.names.get(q, []):
            by_name.setdefault(name, q)
    matched = {}
    for instance, flop in netlist.flops.items():
        candidates = []
        q = flop['pins'].get('Q')
        if q:
            candidates.append(q)
        candidates.append(re.sub(r'\$_[A-Z0-9_]+$', '', instance))
        for candidate in candidates:
            if candidate in by_name:
                matched[instance] = by_name[candidate]
                break
    return matched


def key_cuts(netlist, reference, matched):
    names = {}
    for instance, q in matched.items():
        key = 'flop:' + reference.names[q][0]
        netlist.cuts[netlist.flops[instance]['state']] = key
        names.setdefault(q, key)
    for q in reference.flops:
        reference.cuts[q] = names.get(q, 'reference:' + (reference.names.get(q) or [q])[0])
    return names


def build(args, rtl, tag):
    os.makedirs(args.out, exist_ok=True)
    out_json = os.path.join(args.out, 'reference_%s.json' % tag)
    started = time.time()
    build_reference(rtl, out_json, os.path.join(args.out, 'reference_%s.log' % tag))
    log('reference %s from %s: %.1f s' % (tag, rtl, time.time() - started))
    return out_json


def prepare(args):
    started = time.time()
    cells = liberty_cells(args.liberty)
    reference_json = build(args, args.rtl, 'rtl')
    reference, boxes = read_reference(reference_json, cells)
    netlist = read_netlist(args.netlist, cells, boxes)
    log('read liberty, netlist and reference: %.1f s' % (time.time() - started))
    matched = match_flops(netlist, reference)
    key_cuts(netlist, reference, matched)
    mask = (1 << args.vectors) - 1
    draw = pattern_source(args.seed, args.vectors)
    netlist.constants['1'] = mask
    reference.constants['1'] = mask
    started = time.time()
    netlist.values = netlist.simulate(draw, mask)
    reference.values = reference.simulate(draw, mask)
    log('simulated %d vectors: %.1f s' % (args.vectors, time.time() - started))
    return cells, boxes, netlist, reference, matched, draw, mask


def endpoint_value(circuit, key):
    return circuit.values.get(circuit.endpoints[key], 0)


def compare(netlist, reference, matched):
    report = {'flops': {}, 'endpoints': {}}
    seen = set()
    for instance, q in sorted(matched.items()):
        flop = netlist.flops[instance]
        if flop['kind'] != 'ff' or reference.flops[q]['kind'] != 'ff':
            continue
        seen.add(q)
        ours = netlist.values[instance + '/next']
        theirs = reference.values[reference.flops[q]['next']]
        if ours != theirs:
            report['flops'][instance] = {'reference': reference.names[q][0], 'differing_vectors': bin(ours ^ theirs).count('1'),
                                         'complement': ours ^ theirs == netlist.mask}
    report['flops_compared'] = len(seen)
    report['flops_constant'] = sum(1 for instance, q in matched.items() if netlist.flops[instance]['kind'] == 'ff'
                                   and netlist.values[instance + '/next'] in (0, netlist.mask))
    shared = sorted(set(netlist.endpoints) & set(reference.endpoints))
    for key in shared:
        ours, theirs = endpoint_value(netlist, key), endpoint_value(reference, key)
        if ours != theirs:
            report['endpoints'][key] = {'netlist': netlist.endpoints[key], 'differing_vectors': bin(ours ^ theirs).count('1')}
    report['endpoints_compared'] = len(shared)
    report['endpoints_netlist_only'] = sorted(set(netlist.endpoints) - set(reference.endpoints))
    report['endpoints_reference_only'] = sorted(set(reference.endpoints) - set(netlist.endpoints))
    return report


def signature_index(netlist):
    index = {}
    for net, value in netlist.values.items():
        if '/' in net or net in ('0', '1'):
            continue
        index.setdefault(value, []).append(net)
    return index


def arguments():
    parser = argparse.ArgumentParser(description='match RTL signals to nets of the routed top')
    parser.add_argument('mode', choices=('check', 'find', 'extract'))
    parser.add_argument('--netlist', default='build/trg_top/final/trg_top.v')
    parser.add_argument('--rtl', default='rtl')
    parser.add_argument('--patched')
    parser.add_argument('--names', nargs='*', default=[])
    parser.add_argument('--names-file')
    parser.add_argument('--out', default='build/eco/netmatch')
    parser.add_argument('--vectors', type=int, default=4096)
    parser.add_argument('--seed', default='1')
    parser.add_argument('--allowed', default=os.path.join(HERE, 'netmatch_allowed.txt'))
    platform = os.environ.get('PLATFORM_DIR') or os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/ihp-sg13g2')
    parser.add_argument('--liberty', default=os.path.join(platform, 'lib/sg13g2_stdcell_typ_1p20V_25C.lib'))
    return parser.parse_args()


def run_check(args, netlist, reference, matched):
    unmatched_netlist = sorted(i for i in netlist.flops if i not in matched)
    matched_reference = set(matched.values())
    unmatched_reference = sorted(reference.names.get(q, [q])[0] for q in reference.flops if q not in matched_reference)
    report = compare(netlist, reference, matched)
    report.update({'netlist_flops': len(netlist.flops), 'reference_flops': len(reference.flops),
                   'matched_netlist_flops': len(matched), 'matched_reference_flops': len(matched_reference),
                   'unmatched_netlist': unmatched_netlist, 'unmatched_reference': unmatched_reference})
    with open(os.path.join(args.out, 'check.json'), 'w') as handle:
        json.dump(report, handle, indent=1, sort_keys=True)
    allowed = []
    if args.allowed and os.path.exists(args.allowed):
        allowed = [line.split()[0] for line in open(args.allowed) if line.strip() and not line.startswith('#')]
    differing = sorted(report['flops']) + sorted(report['endpoints'])
    unexplained = [item for item in differing if not any(re.fullmatch(pattern, item) for pattern in allowed)]
    print('flops: netlist %d, reference %d, matched %d netlist to %d reference (%.1f %% of the reference)'
          % (len(netlist.flops), len(reference.flops), len(matched), len(matched_reference),
             100.0 * len(matched_reference) / max(1, len(reference.flops))))
    print('unmatched: %d netlist flops, %d reference flops' % (len(unmatched_netlist), len(unmatched_reference)))
    print('next state compared for %d flops, %d differ' % (report['flops_compared'], len(report['flops'])))
    print('next state constant over every vector: %d flops' % report['flops_constant'])
    print('outputs, macro inputs and clock gate enables compared: %d, %d differ, %d netlist only, %d reference only'
          % (report['endpoints_compared'], len(report['endpoints']), len(report['endpoints_netlist_only']),
             len(report['endpoints_reference_only'])))
    print('differing points not in the allowed list: %d' % len(unexplained))
    for item in unexplained[:20]:
        print('  ' + item)
    print('details in %s' % os.path.join(args.out, 'check.json'))
    return 1 if unexplained else 0


def run_find(args, netlist, reference):
    names = list(args.names)
    if args.names_file:
        names += [line.strip() for line in open(args.names_file) if line.strip()]
    by_name = {}
    for net, net_names in reference.names.items():
        for name in net_names:
            by_name[name] = net
    index = signature_index(netlist)
    result = {}
    for name in names:
        if name in by_name:
            bits = [(name, by_name[name])]
        elif name in reference.bus_bits:
            bits = [(bit_name, bit) for bit_name, bit in zip(
                bit_names(name, len(reference.bus_bits[name])), reference.bus_bits[name])]
        else:
            result[name] = {'error': 'no such reference wire'}
            continue
        for bit_name, bit in bits:
            value = reference.values.get(bit, 0) if bit not in ('0', '1') else reference.constants[bit]
            result[bit_name] = {'same': sorted(index.get(value, [])),
                                'complement': sorted(index.get(value ^ netlist.mask, []))}
            if value in (0, netlist.mask):
                result[bit_name]['constant'] = 1 if value else 0
    print(json.dumps(result, indent=1))
    return 0


def main():
    args = arguments()
    started = time.time()
    cells, boxes, netlist, reference, matched, draw, mask = prepare(args)
    netlist.mask = mask
    if args.mode == 'check':
        status = run_check(args, netlist, reference, matched)
    elif args.mode == 'find':
        status = run_find(args, netlist, reference)
    else:
        status = run_extract(args, cells, boxes, netlist, reference, matched, draw, mask)
    log('run time %.1f s' % (time.time() - started))
    return status


if __name__ == '__main__':
    sys.exit(main())
