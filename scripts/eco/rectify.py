#!/usr/bin/env python3
# python3 scripts/eco/rectify.py --netlist NETLIST --rtl RTL --patched PATCHED_RTL --points POINTS --out DIR
#
# Patch logic for a metal-only change at named points. Each point is an RTL signal whose function
# the patched RTL changes. The nets that carry its old function in the netlist are found by value,
# the first net of each buffer or inverter tree (its root) hands all its loads to the new function,
# and the new function is built from nets whose value the change leaves alone. Flops that still
# differ from the patched RTL get their own cone at the D pin. The patch is mapped to the spare
# groups' cell types and the edited netlist is simulated against the patched RTL.
import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netmatch as nm  # noqa: E402

SPARE_CELLS = {
    '$_NAND_': ('sg13g2_nand2_1', {'A': 'A', 'B': 'B'}, 'Y'),
    '$_NOR_': ('sg13g2_nor2_1', {'A': 'A', 'B': 'B'}, 'Y'),
    '$_NOT_': ('sg13g2_inv_1', {'A': 'A'}, 'Y'),
    '$_BUF_': ('sg13g2_buf_2', {'A': 'A'}, 'X'),
    '$_MUX_': ('sg13g2_mux2_1', {'A': 'A0', 'B': 'A1', 'S': 'S'}, 'X'),
}
BUFFERS = ('A', '(A)', '!A', '!(A)', "A'")


# Tick fields of flops, ports and the partitions' outputs draw values near one shared tick, so
# that compares of ticks come out true often enough for the signals behind them to be matched
# and checked. Each rule gives a field's name and the bit of the tick that a key carries.
TICK_FIELDS = [
    (r'flop:(u_merger\.(?:tick|target|close_tick|tick_before|distance_held))\[(\d+)\]', 0),
    (r'flop:(u_merger\.g_input\[\d\]\.head_value)\[(\d+)\]', 47),
    (r'flop:(u_merger\.g_input\[\d\]\.u_fifo\.g_entry\[\d\]\.value)\[(\d+)\]', 47),
    (r'macro:(u_matcher\d\.cand_data)\[(\d+)\]', 47),
    (r'flop:(u_aligner\d\.port_data)\[(\d+)\]', 30),
    (r'port:(hit\d_data)\[(\d+)\]', 30),
    (r'flop:(u_aligner\d\.u_fifo\.g_entry\[\d\]\.value)\[(\d+)\]', 30),
    (r'flop:(u_align\.(?:join_tick|join_previous|latest_kept|release_tick))\[(\d+)\]', 0),
    (r'flop:(u_align\.g_stream_join\[\d\]\.value)\[(\d+)\]', 0),
]


# Flops that hold a stream's or a module's state in normal operation are drawn mostly set, so
# that the merger's choices among several modules come out often enough.
MOSTLY_SET = r'flop:(u_align\.(enabled|joined)|u_merger\.(started|tick_valid|g_input\[\d\]\.head_present|g_input\[\d\]\.u_fifo\.head_valid|target_valid|fresh)|u_merger\.enabled_before|u_merger\.joined_before)(\[\d+\])?'


def tick_patterns(draw, seed, width):
    import numpy
    generator = numpy.random.default_rng(abs(hash(('ticks', seed))) % (1 << 32))
    base = generator.integers(0, 1 << 16, width)
    fields = {}
    cache = {}

    def field(name):
        if name not in fields:
            local = numpy.random.default_rng(abs(hash(('field', seed, name))) % (1 << 32))
            choice = local.integers(0, 10, width)
            offset = numpy.select([choice < 4, choice < 6, choice < 7, choice < 8],
                                  [0, 1, (1 << 16) - 1, 2], local.integers(0, 1 << 16, width))
            fields[name] = (base + offset) & 0xFFFF
        return fields[name]

    def source(key):
        if key in cache:
            return cache[key]
        if re.fullmatch(MOSTLY_SET, key or ''):
            local = numpy.random.default_rng(abs(hash(('set', seed, key))) % (1 << 32))
            bits = (local.integers(0, 8, width) != 0).astype(numpy.uint8)
            cache[key] = int.from_bytes(numpy.packbits(bits, bitorder='little').tobytes(), 'little')
            return cache[key]
        bound = re.fullmatch(r'flop:u_align\.bound\[(\d+)\]', key or '')
        if bound:
            index = int(bound.group(1))
            bits = ((field('u_align.bound.%d' % (index // 16)) >> (index % 16)) & 1).astype(numpy.uint8)
            cache[key] = int.from_bytes(numpy.packbits(bits, bitorder='little').tobytes(), 'little')
            return cache[key]
        for pattern, low in TICK_FIELDS:
            found = re.fullmatch(pattern, key or '')
            if found:
                bit = int(found.group(2)) - low
                if 0 <= bit < 16:
                    bits = ((field(found.group(1)) >> bit) & 1).astype(numpy.uint8)
                    value = int.from_bytes(numpy.packbits(bits, bitorder='little').tobytes(), 'little')
                    cache[key] = value
                    return value
        cache[key] = draw(key)
        return cache[key]
    return source


def log(message):
    print(message, file=sys.stderr, flush=True)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--rtl', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--points', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--vectors', type=int, default=65536)
    parser.add_argument('--seed', default='1')
    parser.add_argument('--rounds', type=int, default=6)
    parser.add_argument('--passes', type=int, default=4)
    parser.add_argument('--least', type=int, default=16)
    parser.add_argument('--confirm-sets', type=int, default=4)
    parser.add_argument('--cells', choices=('spare', 'library'), default='spare')
    parser.add_argument('--dont-use', default='sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* '
                        'sg13g2_dl* sg13g2_dlygate* sg13g2_antenna* sg13g2_fill* sg13g2_decap* sg13g2_tie* sg13g2_IOPad*')
    platform = os.environ.get('PLATFORM_DIR') or os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/ihp-sg13g2')
    parser.add_argument('--liberty', default=os.path.join(platform, 'lib/sg13g2_stdcell_typ_1p20V_25C.lib'))
    parser.add_argument('--slow-liberty', default=os.path.join(platform, 'lib/sg13g2_stdcell_slow_1p08V_125C.lib'))
    return parser.parse_args()


def by_name(circuit):
    names = {}
    for net, net_names in circuit.names.items():
        for name in net_names:
            names.setdefault(name, net)
    return names


def expand(names, circuit):
    bits = []
    for name in names:
        if name in by_name(circuit):
            bits.append(name)
        elif name in circuit.bus_bits:
            bits.extend(nm.bit_names(name, len(circuit.bus_bits[name])))
        else:
            raise SystemExit('rectify: the patched RTL has no signal %s' % name)
    return bits


def outputs_of(netlist):
    outputs = {}
    for net, driver in netlist.drivers.items():
        outputs.setdefault(driver[0], []).append(net)
    return outputs


def fanout(netlist, roots, outputs):
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        for instance, pin in netlist.sinks.get(net, []):
            for out in outputs.get(instance, []):
                if out not in seen:
                    seen.add(out)
                    stack.append(out)
    return seen


def find_roots(netlist, members):
    roots = []
    for net in members:
        driver = netlist.drivers.get(net)
        if driver and driver[3].replace(' ', '') in BUFFERS:
            source = netlist.gates[net][1].get('A')
            if source in members:
                continue
        roots.append(net)
    return roots


def main():
    args = arguments()
    args.rejected = set()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)
    original_source = nm.pattern_source
    nm.pattern_source = lambda seed, width: tick_patterns(original_source(seed, width), seed, width)
    cells, boxes, netlist, reference, matched, draw, mask = nm.prepare(args)
    netlist.mask = mask
    patched_json = nm.build(args, args.patched, 'patched')
    patched, _ = nm.read_reference(patched_json, cells)
    keys = nm.patched_keys(netlist, patched)
    patched.constants['1'] = mask
    patched.values = patched.simulate(draw, mask)
    old_names = by_name(reference)
    new_names = by_name(patched)
    library = nm.liberty_cells(args.liberty)

    # points in stages: a stage reads the netlist as the stages before it left it
    # A line may end in 'hold-for' and further points: the loads of this point's roots that
    # lie in the cones of those points' roots keep the old value, since those points are
    # replaced whole and their old logic must go on computing their old part.
    stages = [[]]
    holds = {}
    for line in open(args.points):
        text = line.split('#')[0].strip()
        if text == '---':
            stages.append([])
        elif text:
            words = text.split()
            stages[-1].append(words[0])
            if len(words) > 2 and words[1] == 'hold-for':
                holds[words[0]] = words[2:]
    for name, others in list(holds.items()):
        for bit in expand([name], patched):
            holds[bit] = expand(others, patched)
    stages = [expand(stage, patched) for stage in stages if stage]
    new_flops = {q: key[4:] for q, key in keys.items() if key.startswith('new:') and patched.flops[q]['kind'] == 'ff'}
    log('points: %d signal bits in %d stages, %d new flops' % (sum(len(s) for s in stages), len(stages), len(new_flops)))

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
    for name in new_flops.values():
        by_cut['new:' + name] = ('new', name)

    # roots of each point's old function, in the netlist as built; a net that equals the point
    # on one vector set is kept only if it equals it on further sets too
    index = nm.signature_index(netlist)
    extra = []
    for number in range(args.confirm_sets):
        pattern = nm.pattern_source('%s/roots%d' % (args.seed, number), args.vectors)
        extra.append((netlist.simulate(pattern, mask), reference.simulate(pattern, mask)))
    point_roots = {}
    for stage in stages:
        for name in list(stage):
            if name not in old_names:
                raise SystemExit('rectify: the old RTL has no signal %s' % name)
            value = reference.values.get(old_names[name], 0)
            if value in (0, mask):
                if patched.values.get(new_names[name], 0) == value:
                    log('  %s: constant in both RTLs, left out' % name)
                    stage.remove(name)
                    continue
                raise SystemExit('rectify: %s is constant in the old RTL only' % name)
            members = {net: 'same' for net in index.get(value, [])}
            members.update({net: 'complement' for net in index.get(value ^ mask, [])})
            members = {net: kind for net, kind in members.items() if not net.startswith('clknet')}
            for netlist_values, reference_values in extra:
                wanted = reference_values.get(old_names[name], 0)
                members = {net: kind for net, kind in members.items()
                           if netlist_values.get(net, 0) == (wanted if kind == 'same' else wanted ^ mask)}
            if not members:
                raise SystemExit('rectify: no net of the netlist carries %s' % name)
            point_roots[name] = [(net, members[net]) for net in find_roots(netlist, members)]
            log('  %s: %d nets, roots %s' % (name, len(members), ', '.join('%s (%s)' % r for r in point_roots[name])))

    edits = {'moves': [], 'cells': [], 'aliases': {}}
    sizes = {}
    outputs = outputs_of(netlist)
    for number, stage in enumerate(stages):
        targets = {'eco.' + name: new_names[name] for name in stage}
        # Loads of a root inside the cones of the stage's other roots keep the old value, since
        # those roots hand all their own loads over and their old logic goes on computing the old
        # part that the patch reads from them.
        stage_cones = {name: fanin_instances(netlist, [net for net, _ in point_roots[name]]) for name in stage}
        stage_moves = []
        for name in stage:
            held = set()
            for other in stage:
                if other != name:
                    held |= stage_cones[other]
            for other in holds.get(name, []):
                held |= fanin_instances(netlist, [net for net, _ in point_roots.get(other, [])])
            kept = 0
            for net, kind in point_roots[name]:
                new_net = 'eco.' + name if kind == 'same' else 'eco.%s.n' % name
                for instance, pin in netlist.sinks.get(net, []):
                    if is_output(netlist, library, boxes, instance, pin):
                        continue
                    if instance in held:
                        kept += 1
                        continue
                    stage_moves.append({'cell': instance, 'pin': pin, 'net': new_net, 'old': net})
            if kept:
                log('  %s: %d loads kept on the old value' % (name, kept))
        moved_outputs = [net for move in stage_moves for net in outputs.get(move['cell'], [])]
        stage_cells, stage_sizes = build_stage(args, netlist, patched, edits, targets, moved_outputs, point_roots, stage,
                                               new_flops, by_cut, library, mask, draw, 's%d' % number)
        sizes.update(stage_sizes)
        edits['moves'].extend(stage_moves)
        resolve(edits)
        check = edited_circuit(netlist, edits, new_flops, library, mask).simulate(draw, mask)
        wrong = [name for name in stage if check.get(resolved_net(edits, 'eco.' + name)) != patched.values[new_names[name]]]
        log('stage %d: %d cells%s' % (number, len(stage_cells), ', outputs differing: %s' % wrong if wrong else ''))

    # flops that still differ, and the new flops, get cones at their D pins
    flop_points = []
    endpoint_points = []
    differing = None
    for attempt in range(args.passes):
        targets = {}
        for key in endpoint_points:
            targets['eco.%s' % key.replace(':', '.')] = patched.endpoints[key]
        for instance in flop_points:
            key = netlist.cuts[netlist.flops[instance]['state']]
            q = next((q for q, k in keys.items() if k == key), None)
            if q is None:
                raise SystemExit('rectify: flop %s is not in the patched RTL' % instance)
            targets['eco.%s.D' % instance] = patched.flops[q]['next']
        redo = {name for q, name in new_flops.items()
                if attempt == 0 or (differing and 'new:' + name in differing['flops'])}
        for q, name in new_flops.items():
            if name in redo:
                targets['eco.%s.D%d' % (name, attempt)] = patched.flops[q]['next']
        if targets:
            stage_cells, stage_sizes = build_stage(args, netlist, patched, edits, targets, [], point_roots, [],
                                                   new_flops, by_cut, library, mask, draw, 'f%d' % attempt)
            sizes.update(stage_sizes)
            for instance in flop_points:
                (entry, pin), chain = nm.entry_pin(netlist, instance, 'D')
                edits['moves'].append({'cell': entry, 'pin': pin, 'net': 'eco.%s.D' % instance,
                                       'old': netlist.instances[entry][1][pin][0]})
            for key in endpoint_points:
                instance, pin = key.split(':', 1)[1].rsplit('.', 1)
                (entry, entry_pin), chain = nm.entry_pin(netlist, instance, pin)
                edits['moves'].append({'cell': entry, 'pin': entry_pin, 'net': 'eco.%s' % key.replace(':', '.'),
                                       'old': netlist.instances[entry][1][entry_pin][0]})
        resolve(edits)
        edited = edited_circuit(netlist, edits, new_flops, library, mask)
        differing = verify(args, netlist, patched, edited, new_flops, keys, mask)
        log('pass %d: %d cells, %d flops and %d endpoints differ' %
            (attempt + 1, len(edits['cells']), len(differing['flops']), len(differing['endpoints'])))
        added = [instance for instance in differing['flops'] if not instance.startswith('new:')]
        if not differing['flops'] and not differing['endpoints']:
            break
        flop_points = added
        endpoint_points = [key for key in differing['endpoints'] if key.startswith(('gate:', 'macro:'))]
        if len(endpoint_points) < len(differing['endpoints']):
            raise SystemExit('rectify: differing outputs need a patch of their own: %s' % differing['endpoints'])
        log('  flops given cones of their own: %s' % ', '.join(flop_points))

    by_type = {}
    for cell in edits['cells']:
        by_type[cell['master']] = by_type.get(cell['master'], 0) + 1
    with open(os.path.join(args.out, 'patch.v'), 'w') as handle:
        handle.write('// generated by scripts/eco/rectify.py\nmodule eco_patch;\n')
        for number, cell in enumerate(edits['cells']):
            pins = ', '.join('.%s(%s)' % (pin, nm.verilog_name(net)) for pin, net in sorted(cell['pins'].items()))
            handle.write('  %s eco_%d (%s);\n' % (cell['master'], number, pins))
        handle.write('endmodule\n')
    with open(os.path.join(args.out, 'moves.json'), 'w') as handle:
        json.dump(edits['moves'], handle, indent=1)
    with open(os.path.join(args.out, 'cones.txt'), 'w') as handle:
        for port, size in sorted(sizes.items(), key=lambda item: -item[1]):
            handle.write('%6d %s\n' % (size, port))
    summary = {'cells': len(edits['cells']), 'by_type': by_type, 'moves': len(edits['moves']), 'differing': differing,
               'roots': point_roots, 'new_flops': sorted(new_flops.values())}
    with open(os.path.join(args.out, 'rectify.json'), 'w') as handle:
        json.dump(summary, handle, indent=1, sort_keys=True)
    log('run time %.1f s' % (time.time() - started))
    clean = not differing['flops'] and not differing['endpoints']
    print('rectify: %d spare-type cells %s, %d sink pins moved; %s'
          % (len(edits['cells']), by_type, len(edits['moves']),
             'the edited netlist equals the patched RTL on fresh vectors' if clean
             else 'DIFFERENCES REMAIN: %d flops, %d endpoints' % (len(differing['flops']), len(differing['endpoints']))))
    return 0 if clean else 1


def fanin_instances(netlist, roots):
    # the cells in the combinational cones that drive the given nets, up to flops and ports
    seen = set()
    nets = list(roots)
    visited = set()
    while nets:
        net = nets.pop()
        if net in visited:
            continue
        visited.add(net)
        driver = netlist.drivers.get(net)
        if not driver:
            continue
        instance = driver[0]
        if instance in seen:
            continue
        seen.add(instance)
        for pin, bits in netlist.instances[instance][1].items():
            for bit in bits:
                if bit != net:
                    nets.append(bit)
    return seen


def is_output(netlist, library, boxes, instance, pin):
    kind = netlist.instances[instance][0]
    if kind in boxes:
        return boxes[kind].get(pin.split('[')[0]) == 'output'
    return library[kind]['pins'].get(pin, {}).get('direction') == 'output'


def resolved_net(edits, net):
    while net in edits['aliases']:
        net = edits['aliases'][net]
    return net


def resolve(edits):
    aliases = edits['aliases']
    for move in edits['moves']:
        while move['net'] in aliases:
            move['net'] = aliases[move['net']]
    for cell in edits['cells']:
        for pin, net in list(cell['pins'].items()):
            while net in aliases:
                net = aliases[net]
            cell['pins'][pin] = net


def edited_circuit(netlist, edits, new_flops, library, mask):
    # the netlist with moved pins reading their new nets, the patch's cells added and the new
    # flops as cut points
    edited = nm.Circuit()
    edited.gates = dict(netlist.gates)
    edited.cuts = dict(netlist.cuts)
    edited.constants = dict(netlist.constants)
    edited.endpoints = dict(netlist.endpoints)
    moved = {}
    for move in edits['moves']:
        moved.setdefault(move['cell'], {})[move['pin']] = move['net']
    instance_outputs = {}
    for net, driver in netlist.drivers.items():
        instance_outputs.setdefault(driver[0], []).append(net)
    for instance, pins in moved.items():
        nets = list(instance_outputs.get(instance, []))
        if instance in netlist.flops:
            nets.append(instance + '/next')
        for net in nets:
            code, inputs = edited.gates[net]
            edited.gates[net] = (code, {pin: pins.get(pin, source) for pin, source in inputs.items()})
    for key in list(edited.endpoints):
        if key.startswith(('macro:', 'gate:')):
            owner, pin = key.split(':', 1)[1].rsplit('.', 1)
            if owner in moved and pin in moved[owner]:
                edited.endpoints[key] = moved[owner][pin]
    for name in new_flops.values():
        edited.cuts[name] = 'new:' + name
    for cell in edits['cells']:
        if cell['master'] == 'sg13g2_dfrbp_1':
            edited.gates['new/%s/next' % cell['pins']['Q']] = ("v['D']", {'D': cell['pins']['D']})
            continue
        for pin, attributes in library[cell['master']]['pins'].items():
            if attributes.get('direction') == 'output':
                names, code = nm.compile_function(attributes['function'])
                edited.gates[cell['pins'][pin]] = (code, {name: cell['pins'][name] for name in names})
    edited.constants['1'] = mask
    return edited


def depths(circuit):
    # gate levels from the cut points, a complex cell counting as one
    level = {}
    for net in circuit.order():
        code, inputs = circuit.gates[net]
        level[net] = 1 + max((level.get(source, 0) for source in inputs.values()), default=0)
    return level


def gate_fanout(circuit, roots):
    readers = {}
    for out, (code, inputs) in circuit.gates.items():
        for source in inputs.values():
            readers.setdefault(source, []).append(out)
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        for out in readers.get(net, []):
            if out not in seen and not out.endswith('/next'):
                seen.add(out)
                stack.append(out)
    return seen


def build_stage(args, netlist, patched, edits, targets, roots, point_roots, stage, new_flops, by_cut, library, mask,
                draw, tag):
    resolve(edits)
    edited = edited_circuit(netlist, edits, new_flops, library, mask)
    edited.values = edited.simulate(draw, mask)
    unstable = set(roots) | gate_fanout(edited, roots)
    stable_index = {}
    for net, value in edited.values.items():
        if '/' in net or net in ('0', '1') or net in unstable or net.startswith('clknet'):
            continue
        stable_index.setdefault(value, []).append(net)
    for value in stable_index:
        stable_index[value].sort(key=lambda net: (not net.startswith('eco'), nm.net_rank(netlist, net)))
    point_nets = {targets['eco.' + name]: 'eco.' + name for name in stage}
    # A net of the netlist serves as a cut only if it is not much deeper than the patched RTL's
    # own logic for that value, so that a slow chain, such as the tick's carry, is not reused
    # where the patch needs the value early.
    netlist_depth = depths(edited)
    if not hasattr(patched, 'depth'):
        patched.depth = depths(patched)
    depth_ok = lambda net, what: netlist_depth.get(what, 0) <= 1.5 * patched.depth.get(net, 0) + 3

    rejected = args.rejected
    for attempt in range(args.rounds + 1):
        cuts, gates, order = cones(patched, targets, point_nets, stable_index, by_cut, rejected, mask, args.least, depth_ok)
        if attempt == args.rounds:
            break
        failed = set()
        for number in range(args.confirm_sets):
            confirm = nm.pattern_source('%s/%s/confirm%d.%d' % (args.seed, tag, attempt, number), args.vectors)
            edited_values = edited.simulate(confirm, mask)
            patched_values = patched.simulate(confirm, mask)
            failed |= {(net, what) for net, (kind, what) in cuts.items() if kind in ('same', 'complement')
                       and patched_values.get(net, 0) ^ (mask if kind == 'complement' else 0) != edited_values.get(what, 0)}
        log('  %s round %d: %d of %d value matches fail on fresh vectors' % (tag, attempt + 1, len(failed), sum(1 for kind, _ in cuts.values() if kind in ('same', 'complement'))))
        if not failed:
            break
        for net, what in failed:
            rejected.add(what)

    sizes = {}
    for port, net in targets.items():
        seen, stack = set(), [net]
        while stack:
            item = stack.pop()
            if item in seen or item not in gates:
                continue
            seen.add(item)
            stack.extend(gates[item][1].values())
        sizes[port] = len(seen)

    verilog = os.path.join(args.out, 'patch_%s.v' % tag)
    write_logic(verilog, patched, targets, cuts, gates, order, point_roots, stage)
    mapped = map_to_spares(args, verilog, tag)
    edits['cells'].extend(mapped['cells'])
    edits['aliases'].update(mapped['aliases'])
    for q, name in new_flops.items():
        for d in targets:
            if re.fullmatch(re.escape('eco.%s.D' % name) + r'\d+', d):
                flops = [cell for cell in edits['cells'] if cell['master'] == 'sg13g2_dfrbp_1' and cell['pins']['Q'] == name]
                if flops:
                    flops[0]['pins']['D'] = d
                else:
                    edits['cells'].append({'master': 'sg13g2_dfrbp_1', 'pins': {'D': d, 'Q': name}})
    resolve(edits)
    return mapped['cells'], sizes


def cones(patched, targets, point_nets, stable_index, by_cut, rejected, mask, least, depth_ok):
    cuts = {}
    gates = {}
    order = []
    own = {}

    def visit(net, top):
        if net in cuts or net in gates:
            return
        if net in point_nets and net != top:
            cuts[net] = ('point', point_nets[net])
            return
        if net in patched.constants:
            value = patched.constants[net]
            cuts[net] = ('constant', 1 if value else 0)
            return
        if net in patched.cuts:
            key = patched.cuts[net]
            if key and key.startswith('new:'):
                cuts[net] = ('new', key[4:])
            elif key in by_cut:
                cuts[net] = by_cut[key]
            else:
                raise SystemExit('rectify: cut %s (%s) has no net in the netlist' % (net, key))
            return
        value = patched.values.get(net, 0)
        ones = bin(value).count('1')
        if os.environ.get('RECTIFY_TRACE') and any(os.environ['RECTIFY_TRACE'] in n for n in patched.names.get(net, [])):
            log('trace %s: ones %d, same %s, complement %s, rejected %s' % (patched.names.get(net), ones,
                stable_index.get(value, [])[:3], stable_index.get(value ^ mask, [])[:3], net in rejected))
        if net != top and least <= ones <= len(bin(mask)) - 2 - least:
            for kind, wanted in (('same', value), ('complement', value ^ mask)):
                found = [n for n in stable_index.get(wanted, []) if n not in rejected and depth_ok(net, n)]
                if found:
                    cuts[net] = (kind, found[0])
                    return
        if net not in patched.gates:
            raise SystemExit('rectify: %s has no driver in the patched RTL' % net)
        code, inputs = patched.gates[net]
        for source in inputs.values():
            visit(source, top)
        gates[net] = (code, inputs)
        order.append(net)

    for port, net in targets.items():
        own[port] = net
        visit(net, net)
    return cuts, gates, order


def write_logic(path, patched, targets, cuts, gates, order, point_roots, points):
    names = {}

    def wire(net):
        if net in names:
            return names[net]
        if net in cuts:
            kind, what = cuts[net]
            if kind == 'constant':
                names[net] = "1'b%d" % what
            elif kind == 'complement':
                names[net] = '~' + nm.verilog_name(what)
            else:
                names[net] = nm.verilog_name(what)
        else:
            names[net] = 'w%d' % len(names)
        return names[net]

    body = []
    for net in order:
        code, pins = gates[net]
        kind = patched.kinds.get(net)
        operands = {pin: wire(source) for pin, source in pins.items()}
        if kind in nm.VERILOG_GATES:
            expression = nm.VERILOG_GATES[kind].format(**operands)
        else:
            expression = re.sub(r"v\['(\w+)'\]", lambda m: operands[m.group(1)], code).replace('(M^', '(~').replace('M', "1'b1")
        body.append('  assign %s = %s;' % (wire(net), expression))
    ports = []
    for port, net in targets.items():
        body.append('  assign %s = %s;' % (nm.verilog_name(port), wire(net)))
        ports.append(('output', port))
    for name in points:
        if any(kind == 'complement' for _, kind in point_roots[name]):
            port = 'eco.%s.n' % name
            body.append('  assign %s = ~%s;' % (nm.verilog_name(port), nm.verilog_name('eco.' + name)))
            ports.append(('output', port))
    inputs = sorted({what for kind, what in cuts.values() if kind in ('same', 'complement', 'new', 'point')}
                    - {port for _, port in ports})
    with open(path, 'w') as handle:
        handle.write('module eco_patch (\n  %s\n);\n' % ',\n  '.join(nm.verilog_name(n) for n in inputs + [p for _, p in ports]))
        for name in inputs:
            handle.write('  input %s;\n' % nm.verilog_name(name))
        for _, port in ports:
            handle.write('  output %s;\n' % nm.verilog_name(port))
        for name in sorted({names[net] for net in order}):
            handle.write('  wire %s;\n' % name)
        handle.write('\n'.join(body) + '\nendmodule\n')


def map_to_spares(args, verilog, tag):
    mapped_json = os.path.join(args.out, 'patch_%s_mapped.json' % tag)
    if args.cells == 'spare':
        mapping = ('abc -g NAND,NOR,MUX,XOR,XNOR; techmap -map %s; opt -fast'
                   % os.path.join(os.path.dirname(os.path.abspath(__file__)), 'spare_map.v'))
    else:
        # new cells from the whole library, timed at the slow corner, without the cells that
        # synthesis keeps out and without cells that hold no logic
        kept_out = ' '.join('-dont_use %s' % name for name in args.dont_use.split())
        mapping = 'abc -liberty %s %s -D 6666; opt -fast' % (args.slow_liberty, kept_out)
    script = ('read_verilog %s; hierarchy -top eco_patch; proc; flatten; opt; techmap; opt -fast; '
              '%s; opt_clean -purge; stat; write_json %s' % (verilog, mapping, mapped_json))
    result = subprocess.run(['yosys', '-q', '-l', os.path.join(args.out, 'patch_%s_mapped.log' % tag), '-p', script])
    if result.returncode:
        raise SystemExit('rectify: mapping the patch failed, see %s' % os.path.join(args.out, 'patch_%s_mapped.log' % tag))
    design = json.load(open(mapped_json))['modules']['eco_patch']
    port_bits = {name: (data['direction'], data['bits'][0]) for name, data in design['ports'].items()}
    inputs = {bit: name for name, (direction, bit) in port_bits.items() if direction == 'input'}
    aliases = {}
    out_net = {}
    for name, (direction, bit) in sorted(port_bits.items()):
        if direction != 'output':
            continue
        if bit in ('0', '1'):
            raise SystemExit('rectify: patch output %s is a constant, which no spare gives' % name)
        if bit in inputs:
            aliases[name] = inputs[bit]
        elif bit in out_net:
            aliases[name] = out_net[bit]
        else:
            out_net[bit] = name

    def net_of(bit):
        if bit in ('0', '1'):
            raise SystemExit('rectify: the mapped patch reads a constant, which no spare gives')
        if bit in inputs:
            return inputs[bit]
        if bit in out_net:
            return out_net[bit]
        return 'eco_%s_n%d' % (tag, bit)

    cells = []
    for instance, data in design['cells'].items():
        kind = data['type']
        if args.cells == 'library':
            if not kind.startswith('sg13g2_'):
                raise SystemExit('rectify: mapped cell %s is not a library cell' % kind)
            cells.append({'master': kind, 'pins': {pin: net_of(bits[0]) for pin, bits in data['connections'].items()}})
            continue
        if kind not in SPARE_CELLS:
            raise SystemExit('rectify: mapped cell %s is no spare type' % kind)
        master, pin_map, out_pin = SPARE_CELLS[kind]
        pins = {}
        for pin, bits in data['connections'].items():
            pins[out_pin if pin == 'Y' else pin_map[pin]] = net_of(bits[0])
        cells.append({'master': master, 'pins': pins})
    return {'cells': cells, 'aliases': aliases}


def verify(args, netlist, patched, edited, new_flops, keys, mask):
    draw = nm.pattern_source(args.seed + '/verify', args.vectors)
    values = edited.simulate(draw, mask)
    patched_values = patched.simulate(draw, mask)
    differing = {'flops': [], 'endpoints': []}
    patched_by_key = {key: q for q, key in keys.items()}
    for instance, flop in netlist.flops.items():
        if flop['kind'] != 'ff':
            continue
        q = patched_by_key.get(netlist.cuts[flop['state']])
        if q is None:
            continue
        if values[instance + '/next'] != patched_values[patched.flops[q]['next']]:
            differing['flops'].append(instance)
            diff = values[instance + '/next'] ^ patched_values[patched.flops[q]['next']]
            log('  %s differs in %d vectors' % (instance, bin(diff).count('1')))
            if os.environ.get('RECTIFY_DEBUG') and bin(diff).count('1') < 4:
                bit = (diff & -diff).bit_length() - 1
                names = by_name(patched)
                for name in sorted(names):
                    if name.startswith('u_merger.') and '.' not in name[9:] and not name.startswith(('u_merger.record', 'u_merger.head_data', 'u_merger.cand', 'u_merger.close_tick', 'u_merger.tick_before', 'u_merger.target', 'u_merger.distance', 'u_merger.stream_join', 'u_merger.join_tick', 'u_merger.pair', 'u_merger.earliest', 'u_merger.moved', 'u_merger.head_ticks', 'u_merger.nearest_tick', 'u_merger.cross', 'u_merger.tick_following', 'u_merger.first_record', 'u_merger.second_record')):
                        log('    %s = %d' % (name, patched_values[names[name]] >> bit & 1))
    for q, name in new_flops.items():
        if values.get('new/%s/next' % name) != patched_values[patched.flops[q]['next']]:
            differing['flops'].append('new:' + name)
    allowed = [line.split()[0] for line in open(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                             'netmatch_allowed.txt'))
               if line.strip() and not line.startswith('#')]
    for key, net in edited.endpoints.items():
        if key not in patched.endpoints or any(re.fullmatch(pattern, key) for pattern in allowed):
            continue
        if values.get(net, 0) != patched_values.get(patched.endpoints[key], 0):
            differing['endpoints'].append(key)
    return differing


if __name__ == '__main__':
    sys.exit(main())
