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
        self.drivers = {}
        self.kinds = {}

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
        if value == 'endmodule':
            position += 1
            continue
        if value == 'module':
            while tokens[position][1] != ';':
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
            circuit.drivers[output] = (instance, cell_type, pin, function)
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


def read_reference(path, cells, top='trg_top'):
    design = json.load(open(path))
    module = design['modules'][top]
    boxes = {name: {port: data['direction'] for port, data in body['ports'].items()}
             for name, body in design['modules'].items()
             if name != top and not name.startswith('sg13g2_')}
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
            circuit.kinds[connections['Y'][0]] = kind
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
                                'clock': connections.get('C', [None])[0], 'reset': connections.get('L', [None])[0],
                                'reset_value': connections.get('AD', [None])[0]}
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
                flop['name'] = candidate
                break
    return matched


def key_cuts(netlist, reference, matched):
    names = {}
    for instance, q in sorted(matched.items()):
        key = names.setdefault(q, 'flop:' + netlist.flops[instance]['name'])
        netlist.cuts[netlist.flops[instance]['state']] = key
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


def compare(netlist, reference, matched, least, vectors):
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
    report['flops_weak'] = sorted(instance for instance, q in matched.items() if netlist.flops[instance]['kind'] == 'ff'
                                  and weak(netlist.values[instance + '/next'], least, vectors))
    shared = sorted(set(netlist.endpoints) & set(reference.endpoints))
    for key in shared:
        ours, theirs = endpoint_value(netlist, key), endpoint_value(reference, key)
        if ours != theirs:
            report['endpoints'][key] = {'netlist': netlist.endpoints[key], 'differing_vectors': bin(ours ^ theirs).count('1')}
    report['endpoints_compared'] = len(shared)
    report['endpoints_netlist_only'] = sorted(set(netlist.endpoints) - set(reference.endpoints))
    report['endpoints_reference_only'] = sorted(set(reference.endpoints) - set(netlist.endpoints))
    return report


def weak(value, least, vectors):
    ones = bin(value).count('1')
    return min(ones, vectors - ones) < least


def structure(circuit):
    shapes = {net: hash(('constant', net)) for net in circuit.constants}
    shapes.update({net: hash(('cut', key)) for net, key in circuit.cuts.items()})
    for net in circuit.order():
        code, inputs = circuit.gates[net]
        shapes[net] = hash((code, tuple(sorted((pin, shapes.get(source, 0)) for pin, source in inputs.items()))))
    return shapes


def signature_index(netlist):
    index = {}
    for net, value in netlist.values.items():
        if '/' in net or net in ('0', '1'):
            continue
        index.setdefault(value, []).append(net)
    return index


# patch extraction

BUFFER_FUNCTIONS = ('A',)

VERILOG_GATES = {
    '$_NOT_': '~{A}', '$_BUF_': '{A}', '$_AND_': '{A} & {B}', '$_OR_': '{A} | {B}', '$_XOR_': '{A} ^ {B}',
    '$_NAND_': '~({A} & {B})', '$_NOR_': '~({A} | {B})', '$_XNOR_': '~({A} ^ {B})',
    '$_ANDNOT_': '{A} & ~{B}', '$_ORNOT_': '{A} | ~{B}', '$_MUX_': '{S} ? {B} : {A}',
}


def verilog_name(name):
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', name):
        return name
    return '\\' + name + ' '


def entry_pin(netlist, instance, pin):
    # Hold and repair buffers in front of a pin stay in place, so the patch drives the first
    # buffer of a chain that feeds this pin alone.
    chain = []
    net = netlist.instances[instance][1][pin][0]
    while True:
        driver = netlist.drivers.get(net)
        loads = [sink for sink in netlist.sinks.get(net, [])
                 if not netlist.instances[sink[0]][0].startswith('sg13g2_antenna')]
        if not driver or driver[3] not in BUFFER_FUNCTIONS or len(loads) != 1:
            return (instance, pin), chain
        instance, pin = driver[0], 'A'
        chain.append(instance)
        net = netlist.instances[instance][1]['A'][0]


def net_rank(netlist, net):
    driver = netlist.drivers.get(net)
    buffered = driver is not None and driver[3] in BUFFER_FUNCTIONS
    generated = bool(re.fullmatch(r'_\d+_|net\d+|.*_net|clknet.*', net))
    return (buffered, generated, len(net), net)


def patched_keys(netlist, patched):
    known = {}
    for instance, flop in netlist.flops.items():
        key = netlist.cuts[flop['state']]
        if not key.startswith('flop:'):
            continue
        for name in (flop['pins'].get('Q'), re.sub(r'\$_[A-Z0-9_]+$', '', instance), key[5:]):
            if name:
                known.setdefault(name, key)
    keys = {}
    for q in patched.flops:
        names = patched.names.get(q, [q])
        key = next((known[name] for name in names if name in known), 'new:' + names[0])
        patched.cuts[q] = key
        keys[q] = key
    return keys


def run_extract(args, cells, boxes, netlist, reference, matched, draw, mask):
    patched_json = build(args, args.patched, 'patched')
    patched, _ = read_reference(patched_json, cells)
    keys = patched_keys(netlist, patched)
    patched.constants['1'] = mask
    patched.values = patched.simulate(draw, mask)

    # a point changes where the patched RTL differs from the old one, so points at which the
    # netlist differs from the RTL by design (the allowed list) are left alone
    reference_next = {reference.cuts[q]: flop['next'] for q, flop in reference.flops.items() if flop['kind'] == 'ff'}
    by_key = {}
    for instance, flop in netlist.flops.items():
        by_key.setdefault(netlist.cuts[flop['state']], []).append(instance)

    # points whose function is new or changed; a point of other structure that no vector tells
    # apart is only listed, unless --other-structure asks for a patch of it as well
    points = []
    unseen = []
    old_shape, new_shape = structure(reference), structure(patched)
    for q, key in sorted(keys.items(), key=lambda item: item[1]):
        flop = patched.flops[q]
        if flop['kind'] != 'ff':
            continue
        value = patched.values[flop['next']]
        name = patched.names.get(q, [q])[0]
        if key.startswith('new:'):
            points.append({'point': name, 'kind': 'new flop', 'net': flop['next'], 'value': value, 'flop': q})
            continue
        forced = False
        if reference.values[reference_next[key]] == value:
            if old_shape.get(reference_next[key]) == new_shape.get(flop['next']):
                continue
            unseen.append(key[5:])
            if not args.other_structure:
                continue
            forced = True
        for instance in by_key.get(key, []):
            old = netlist.values[instance + '/next']
            if old != value or forced:
                points.append({'point': instance, 'kind': 'flop', 'net': flop['next'], 'value': value,
                               'old': old, 'pin': (instance, 'D')})
    for key in sorted(patched.endpoints):
        value = endpoint_value(patched, key)
        if key not in netlist.endpoints or key not in reference.endpoints:
            points.append({'point': key, 'kind': 'new endpoint', 'net': patched.endpoints[key], 'value': value})
            continue
        forced = False
        if endpoint_value(reference, key) == value:
            if old_shape.get(reference.endpoints[key]) == new_shape.get(patched.endpoints[key]):
                continue
            unseen.append(key)
            if not args.other_structure:
                continue
            forced = True
        old = endpoint_value(netlist, key)
        if old != value or forced:
            points.append({'point': key, 'kind': key.split(':')[0], 'net': patched.endpoints[key], 'value': value,
                           'old': old})
    removed = sorted(key for key in by_key if key.startswith('flop:') and key not in set(keys.values()))

    # cones, cut at the nearest net that the netlist already has in either polarity
    index = signature_index(netlist)
    reference.values = None
    by_cut = {}
    for net, key in netlist.cuts.items():
        if net.endswith('/IQ'):
            pins = netlist.flops[net[:-3]]['pins']
            if 'Q' in pins:
                by_cut.setdefault(key, ('same', pins['Q']))
            elif 'Q_N' in pins:
                by_cut.setdefault(key, ('complement', pins['Q_N']))
        else:
            by_cut.setdefault(key, ('same', net))

    # Cut points are found by name, other nets by value. Synthesis may have left a net that
    # equals an RTL signal only where the old design reads it, so a match can fail in rare
    # cases. Every match by value is tried again on further sets of vectors, and where one fails
    # both nets are kept out of the cuts and the cones are walked again.
    rejected = set()
    for attempt in range(args.rounds + 1):
        cuts, gates, order = cones(args, patched, netlist, points, index, by_cut, rejected, mask)
        if attempt == args.rounds:
            break
        confirm = pattern_source('%s/confirm%d' % (args.seed, attempt), args.vectors)
        netlist_values = netlist.simulate(confirm, mask)
        patched_values = patched.simulate(confirm, mask)
        failed = {(net, what) for net, (kind, what) in cuts.items() if kind in ('same', 'complement')
                  and patched_values.get(net, 0) ^ (mask if kind == 'complement' else 0) != netlist_values.get(what, 0)}
        log('round %d: %d matches by value, %d fail on fresh vectors' %
            (attempt + 1, sum(1 for kind, what in cuts.values() if kind in ('same', 'complement')), len(failed)))
        for net, what in failed:
            rejected |= {net, what}
        del netlist_values, patched_values

    write_patch(args, netlist, patched, points, cuts, gates, order, removed, unseen, mask)
    return verify_patch(args, cells, netlist, patched, points, cuts, mask)


def verify_patch(args, cells, netlist, patched, points, cuts, mask):
    # The written Verilog, read back by yosys, must give the patched RTL's values from the old
    # nets. Fresh vectors are drawn for this, so a cut at a net that only matched by chance shows.
    draw = pattern_source(args.seed + '/verify', args.vectors)
    netlist.values = netlist.simulate(draw, mask)
    patched.values = patched.simulate(draw, mask)
    patch_json = os.path.join(args.out, 'patch_opt.json')
    script = 'read_verilog %s; proc; opt; techmap; opt; stat; write_json %s' % (os.path.join(args.out, 'patch.v'), patch_json)
    result = subprocess.run(['yosys', '-q', '-l', os.path.join(args.out, 'patch_opt.log'), '-p', script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if result.returncode != 0:
        raise SystemExit('extract: yosys could not read the patch, see %s' % os.path.join(args.out, 'patch_opt.log'))
    patch, _ = read_reference(patch_json, cells, 'eco_patch')
    patch.constants['1'] = mask
    new = {what for kind, what in cuts.values() if kind == 'new'}

    def source(key):
        name = key[5:]
        return draw('new:' + name) if name in new else netlist.values[name]
    patch.values = patch.simulate(source, mask)
    wrong = [number for number, point in enumerate(points)
             if endpoint_value(patch, 'port:eco_out%d' % number) != patched.values[point['net']]]
    optimized = sum(1 for net in patch.gates if patch.kinds.get(net) not in (None, '$_BUF_'))
    print('patch after yosys opt: %d simple gates' % optimized)
    print('patch read back: %d of %d outputs equal the patched RTL over %d fresh vectors'
          % (len(points) - len(wrong), len(points), args.vectors))
    for number in wrong[:10]:
        print('  eco_out%d %s differs' % (number, points[number]['point']))
    return 1 if wrong else 0


def cones(args, patched, netlist, points, index, by_cut, rejected, mask):
    cuts = {}
    gates = {}
    order = []

    def available(net):
        if net in cuts:
            return True
        if net in patched.constants:
            cuts[net] = ('constant', 1 if patched.values[net] else 0)
            return True
        key = patched.cuts.get(net)
        if key and key.startswith('new:'):
            cuts[net] = ('new', key[4:])
            return True
        if key:
            if key not in by_cut:
                raise SystemExit('extract: cut point %s (%s) has no netlist net' % (net, key))
            cuts[net] = by_cut[key]
            return True
        value = patched.values.get(net, 0)
        if net in rejected or weak(value, args.least, args.vectors):
            return False
        for polarity, flip in (('same', 0), ('complement', mask)):
            candidates = [n for n in index.get(value ^ flip, []) if n not in rejected]
            if candidates:
                cuts[net] = (polarity, min(candidates, key=lambda n: net_rank(netlist, n)))
                return True
        return False

    def walk(root):
        cone = set()
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                if net not in gates:
                    gates[net] = patched.gates[net]
                    order.append(net)
                cone.add(net)
                continue
            if net in cone or available(net):
                continue
            stack.append((net, True))
            for source in patched.gates[net][1].values():
                stack.append((source, False))
        return cone

    for point in points:
        cone = walk(point['net'])
        point['gates'] = sum(1 for net in cone if patched.kinds.get(net, '$_BUF_') != '$_BUF_')
        point['rewire'] = point['net'] in cuts
    return cuts, gates, order


def write_patch(args, netlist, patched, points, cuts, gates, order, removed, unseen, mask):
    names = {}
    used = set()

    def wire(net):
        if net in names:
            return names[net]
        if net in cuts:
            kind, what = cuts[net]
            if kind == 'constant':
                names[net] = "1'b%d" % what
            elif kind == 'complement':
                names[net] = '~' + verilog_name(what)
            else:
                names[net] = verilog_name(what)
            return names[net]
        candidates = [n for n in patched.names.get(net, []) if 'eco.' + n not in used]
        name = 'eco.' + candidates[0] if candidates else 'eco_n%d' % len(names)
        used.add(name)
        names[net] = verilog_name(name)
        return names[net]

    inputs = sorted({what for kind, what in cuts.values() if kind in ('same', 'complement', 'new')})
    body = []
    inverters = len({what for kind, what in cuts.values() if kind == 'complement'})
    for net in order:
        code, pins = gates[net]
        kind = patched.kinds.get(net)
        operands = {pin: wire(source) for pin, source in pins.items()}
        if kind in VERILOG_GATES:
            expression = VERILOG_GATES[kind].format(**operands)
        else:
            expression = re.sub(r"v\['(\w+)'\]", lambda m: operands[m.group(1)], code).replace('(M^', '(~').replace('M', "1'b1")
        body.append('  assign %s = %s;' % (wire(net), expression))

    outputs = []
    mapping = {}
    for number, point in enumerate(points):
        port = 'eco_out%d' % number
        outputs.append(port)
        body.append('  assign %s = %s;' % (port, wire(point['net'])))
        entry = {'point': point['point'], 'kind': point['kind'], 'cone_gates': point['gates'],
                 'existing_net': cuts[point['net']][1] if point['rewire'] else None}
        if 'old' in point:
            entry['differing_vectors'] = bin(point['old'] ^ point['value']).count('1')
        if point['kind'] == 'flop':
            pin, chain = entry_pin(netlist, *point['pin'])
            entry['drives'] = ['%s/%s' % pin]
            entry['old_net'] = netlist.instances[point['pin'][0]][1]['D'][0]
            entry['through_buffers'] = chain
        elif point['kind'] == 'new flop':
            flop = patched.flops[point['flop']]
            entry['drives'] = ['D of a spare flop for %s' % point['point']]
            entry['clock'] = (patched.names.get(flop['clock']) or [flop['clock']])[0]
            entry['reset'] = (patched.names.get(flop['reset']) or [flop['reset']])[0]
            entry['reset_value'] = flop['reset_value']
        elif point['kind'] in ('port', 'macro', 'gate'):
            old_net = netlist.endpoints[point['point']]
            entry['old_net'] = old_net
            if point['kind'] == 'port':
                driver = netlist.drivers.get(old_net)
                if driver and driver[3] in BUFFER_FUNCTIONS:
                    entry['drives'] = ['%s/A' % driver[0]]
                else:
                    entry['drives'] = ['port %s' % point['point'][5:]]
                    entry['disconnect'] = '%s/%s' % driver[:3:2] if driver else None
            else:
                instance, pin = point['point'].split(':', 1)[1].rsplit('.', 1)
                entry['drives'] = ['%s/%s' % (instance, pin)]
                if point['kind'] == 'gate':
                    pin, chain = entry_pin(netlist, instance, pin)
                    entry['drives'] = ['%s/%s' % pin]
                    entry['through_buffers'] = chain
        else:
            entry['drives'] = []
        mapping[port] = entry

    os.makedirs(args.out, exist_ok=True)
    verilog = os.path.join(args.out, 'patch.v')
    ports = [verilog_name(name) for name in inputs] + outputs
    with open(verilog, 'w') as handle:
        handle.write('module eco_patch (\n  %s\n);\n' % ',\n  '.join(ports))
        for name in inputs:
            handle.write('  input %s;\n' % verilog_name(name))
        for port in outputs:
            handle.write('  output %s;\n' % port)
        handle.write('\n')
        internal = sorted({wire(net) for net in order})
        for name in internal:
            handle.write('  wire %s;\n' % name)
        handle.write('\n' + '\n'.join(body) + '\nendmodule\n')
    inputs_map = {name: sorted({kind for kind, what in cuts.values() if what == name}) for name in inputs}
    summary = {'outputs': mapping, 'inputs': inputs_map, 'removed_flops': removed, 'other_structure_same_values': unseen,
               'gates': sum(1 for net in order if patched.kinds.get(net, '$_BUF_') != '$_BUF_'),
               'complement_inputs': inverters}
    with open(os.path.join(args.out, 'patch.json'), 'w') as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)

    print('points: %d (%s)' % (len(points), ', '.join('%d %s' % (sum(1 for p in points if p['kind'] == kind), kind)
                                                     for kind in sorted({p['kind'] for p in points}))))
    print('rewired to an existing net: %d' % sum(1 for p in points if p['rewire']))
    print('patch gates before optimization: %d, plus %d inverters for complement inputs, %d inputs'
          % (summary['gates'], inverters, len(inputs)))
    for port, entry in mapping.items():
        print('  %s %s %s: %d gates%s%s' % (port, entry['kind'], entry['point'], entry['cone_gates'],
                                          ', differs in %d vectors' % entry['differing_vectors'] if 'differing_vectors' in entry else '',
                                          ', existing net %s' % entry['existing_net'] if entry['existing_net'] else ''))
    if removed:
        print('flops no longer in the RTL: %d' % len(removed))
    print('points of other structure but equal values%s: %d' % ('' if args.other_structure else ', not patched', len(unseen)))
    for name in unseen[:10]:
        print('  ' + name)
    print('written %s and %s' % (verilog, os.path.join(args.out, 'patch.json')))


def arguments():
    parser = argparse.ArgumentParser(description='match RTL signals to nets of the routed top')
    parser.add_argument('mode', choices=('check', 'find', 'extract'))
    parser.add_argument('--netlist', default='build/trg_top/final/trg_top.v')
    parser.add_argument('--rtl', default='rtl')
    parser.add_argument('--patched')
    parser.add_argument('--names', nargs='*', default=[])
    parser.add_argument('--names-file')
    parser.add_argument('--out', default='build/eco/netmatch')
    parser.add_argument('--vectors', type=int, default=65536)
    parser.add_argument('--seed', default='1')
    parser.add_argument('--least', type=int, default=16)
    parser.add_argument('--rounds', type=int, default=8)
    parser.add_argument('--other-structure', action='store_true')
    parser.add_argument('--allowed', default=os.path.join(HERE, 'netmatch_allowed.txt'))
    platform = os.environ.get('PLATFORM_DIR') or os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/ihp-sg13g2')
    parser.add_argument('--liberty', default=os.path.join(platform, 'lib/sg13g2_stdcell_typ_1p20V_25C.lib'))
    return parser.parse_args()


def run_check(args, netlist, reference, matched):
    unmatched_netlist = sorted(i for i in netlist.flops if i not in matched)
    matched_reference = set(matched.values())
    unmatched_reference = sorted(reference.names.get(q, [q])[0] for q in reference.flops if q not in matched_reference)
    report = compare(netlist, reference, matched, args.least, args.vectors)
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
    print('next state set or clear in fewer than %d vectors, so weakly compared: %d flops'
          % (args.least, len(report['flops_weak'])))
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
