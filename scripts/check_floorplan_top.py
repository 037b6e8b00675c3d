"""Hold the placed or routed top to its floorplan and scan targets.

Usage: openroad -python -exit scripts/check_floorplan_top.py LAYOUT.def CONFIG.mk
The technology, cell, SRAM and partition LEF files come from TECH_LEF, CELL_LEF, SRAM_LEFS and MATCHER_LEF.
"""
import os
import re
import sys

import odb
from openroad import Design, Tech

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_SIGNAL_LAYER = "TopMetal1"
SUPPLY_LAYER = "TopMetal2"

# targets
DIE = (0, 0, 2880, 2880)
SPINE = (0, 1190, 2880, 1690)
PARTITION_SIZE = (1420, 1190)
PARTITIONS = {"u_matcher0": (0, 1690, "R0"), "u_matcher1": (1460, 1690, "R0"),
              "u_matcher2": (0, 0, "MX"), "u_matcher3": (1460, 0, "MX")}
SRAM_BAND = (1319, 1559)
SRAMS_NORTH = [("u_aln_sram0", 20), ("u_rec_sram0", 656), ("u_aln_sram1", 2263.5)]
SRAMS_SOUTH = [("u_aln_sram2", 20), ("u_rec_sram1", 656), ("u_aln_sram3", 2263.5)]
KEEP_OUT = (1740, 1340, 1940, 1540)
SRAM_KEEP_OUT_SPACE = 40
CHANNEL = (1420, 1460)
CLOCK_PIN_X = 1440
CLOCK_PIN_TOLERANCE = 2
SCAN_CHAINS = 8
PARTITION_SCAN_CHAINS = 4
PARTITION_CHAINS_PER_CHAIN = 2

# The top's settings give no utilization bound, so the partition's 62 +- 8% is taken. Above 70%
# the spine's bands leave repair and the router too little room, and below 54% the spine is
# larger than its logic needs and the outline should be drawn again.
UTILIZATION_TARGET = 62
UTILIZATION_BOUND = 8

# pin sides, with the span along the edge that each group keeps to
PIN_GROUPS = [
    ("hit0_* hit1_*", r"hit[01]_", "left", (SRAM_BAND[1], SPINE[3])),
    ("hit2_* hit3_*", r"hit[23]_", "left", (SPINE[1], SRAM_BAND[0])),
    ("tp_* rec_*", r"(tp|rec)_", "right", (SPINE[1], SPINE[3])),
    ("apb_* pclk presetn", r"(apb_|pclk$|presetn$)", "top", CHANNEL),
    ("clk rst_n test_mode scan_*", r"(clk|rst_n|test_mode|scan_en)$|scan_(in|out)\[", "bottom", CHANNEL),
]

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def stop(message):
    check(False, message)
    print("floorplan check: FAIL (input)")
    sys.exit(2)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def numbers(text):
    return [float(value) for value in text.split()]


def microns(box):
    return tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def text(box):
    return "(" + " ".join(f"{value:g}" for value in box) + ")"


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def contains(box, area):
    return box[0] <= area[0] and box[1] <= area[1] and box[2] >= area[2] and box[3] >= area[3]


def distance(box, area):
    dx = max(0, area[0] - box[2], box[0] - area[2])
    dy = max(0, area[1] - box[3], box[1] - area[3])
    return (dx * dx + dy * dy) ** 0.5


def repeater(inst):
    name = inst.getMaster().getName()
    return any(name.startswith(kind) for kind in ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate"))


def lockup_latch(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_dl") and not name.startswith("sg13g2_dlygate")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def wire_shapes(wire):
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, point = None, None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer, point = decoder.getLayer(), None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            start = point or (x, y)
            half = layer.getWidth() // 2
            shapes.append((layer.getName(), (min(x, start[0]) - half, min(y, start[1]) - half,
                                             max(x, start[0]) + half, max(y, start[1]) + half)))
            point = (x, y)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            box = via.getBBox()
            shapes.append((via.getTopLayer().getName(), (point[0] + box.xMin(), point[1] + box.yMin(),
                                                         point[0] + box.xMax(), point[1] + box.yMax())))
            layer = via.getTopLayer()
        elif opcode == odb.dbWireDecoder.RECT:
            # the patch's offsets are not readable through the Python binding, so the patch
            # is taken as its point at the layer's width
            half = layer.getWidth() // 2
            shapes.append((layer.getName(), (point[0] - half, point[1] - half, point[0] + half, point[1] + half)))
        opcode = decoder.next()
    return [(name, tuple(value / dbu for value in box)) for name, box in shapes]


def chain_successors(net):
    found = [("port", bterm, None) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if inst.getMaster().isBlock():
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if match:
                found.append(("partition", inst, int(match.group(1))))
        elif pin == "SCD":
            found.append(("flop", inst, None))
        elif lockup_latch(inst) and pin == "D":
            found.append(("latch", inst, None))
        elif repeater(inst) and output_net(inst) is not None:
            found += chain_successors(output_net(inst))
    return found


def fanout_nets(net, seen):
    if net is None or net.getName() in seen:
        return seen
    seen.add(net.getName())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isOutputSignal() and not inst.getMaster().isBlock() and repeater(inst):
            fanout_nets(output_net(inst), seen)
    return seen


# inputs
if len(sys.argv) != 3:
    stop("usage: check_floorplan_top.py LAYOUT.def CONFIG.mk")
layout, config = sys.argv[1], sys.argv[2]
for path in (layout, config):
    if not os.path.isfile(path):
        stop(f"no file {path}")
unset = [name for name in ("TECH_LEF", "CELL_LEF", "SRAM_LEFS", "MATCHER_LEF") if not os.environ.get(name)]
if unset:
    stop(f"no LEF files named in {' '.join(unset)}")
lefs = [os.environ[name] for name in ("TECH_LEF", "CELL_LEF", "MATCHER_LEF")] + os.environ["SRAM_LEFS"].split()
missing = [lef for lef in lefs if not os.path.isfile(lef)]
if missing:
    stop(f"no LEF file {' '.join(missing)}")
settings = read_settings(config)
needed = ["DIE_AREA", "SPINE", "PARTITIONS", "SRAM_BAND", "SRAMS_NORTH", "SRAMS_SOUTH", "KEEP_OUT", "CHANNEL",
          "CLOCK_PIN_X", "MAX_ROUTING_LAYER", "SCAN_CHAINS"]
if any(name not in settings for name in needed):
    stop(f"{config} lacks " + " ".join(name for name in needed if name not in settings))

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(layout)
block = design.getBlock()
if block is None or block.findInst("u_matcher0") is None:
    stop(f"{layout} holds no top with its partitions")
dbu = block.getDbUnitsPerMicron()
wired = sum(net.getWire() is not None for net in block.getNets())
print(f"check of {layout}, {wired} of {len(block.getNets())} nets with wires")

# settings
plan_partitions = [f"{name} {x} {y} {orient}" for name, (x, y, orient) in PARTITIONS.items()]
found_partitions = re.findall(r"(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", settings["PARTITIONS"])
check(sorted(f"{name} {float(x):g} {float(y):g} {orient}" for name, x, y, orient in found_partitions) == sorted(plan_partitions),
      f"PARTITIONS {settings['PARTITIONS']}")
for name, target in (("DIE_AREA", DIE), ("SPINE", SPINE), ("SRAM_BAND", SRAM_BAND), ("KEEP_OUT", KEEP_OUT),
                     ("CHANNEL", CHANNEL), ("CLOCK_PIN_X", (CLOCK_PIN_X,)), ("SCAN_CHAINS", (SCAN_CHAINS,))):
    check(numbers(settings[name]) == list(target), f"{name} {settings[name]}, {' '.join(f'{v:g}' for v in target)} expected")
for name, target in (("SRAMS_NORTH", SRAMS_NORTH), ("SRAMS_SOUTH", SRAMS_SOUTH)):
    words = settings[name].split()
    found = list(zip(words[0::2], [float(x) for x in words[1::2]]))
    check(found == target, f"{name} {settings[name]}")
check(settings["MAX_ROUTING_LAYER"] == TOP_SIGNAL_LAYER,
      f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}, {TOP_SIGNAL_LAYER} expected")

# die
die = microns(block.getDieArea())
check(die == DIE, f"die {text(die)}, {text(DIE)} expected")

# partitions
# A DEF writes MX as FS, at the lower left corner of the mirrored outline.
for name, (x, y, orient) in PARTITIONS.items():
    inst = block.findInst(name)
    if inst is None or not inst.getMaster().isBlock():
        check(False, f"{name}: no partition")
        continue
    box = microns(inst.getBBox())
    target = (x, y, x + PARTITION_SIZE[0], y + PARTITION_SIZE[1])
    check(box == target and inst.getOrient() == orient and inst.isFixed(),
          f"{name} {inst.getOrient()} at {text(box)}{'' if inst.isFixed() else ' not fixed'}, {orient} at {text(target)} expected")
    edge = SPINE[1] if orient == "MX" else SPINE[3]
    away = [iterm.getMTerm().getName() for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")
            and not microns(iterm.getBBox())[1] <= edge <= microns(iterm.getBBox())[3]]
    check(not away, f"{name} signal pins on the spine edge at y {edge}"
          + (f", {len(away)} away: {' '.join(away[:4])}" if away else ""))

# SRAMs
srams = {}
for inst in block.getInsts():
    match = re.search(r"([^./\\]+)[./\\]+u_sram$", inst.getName())
    if inst.getMaster().isBlock() and match:
        srams.setdefault(match.group(1), []).append(inst)
targets = [(name, x, "MX") for name, x in SRAMS_NORTH] + [(name, x, "R0") for name, x in SRAMS_SOUTH]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getName() not in PARTITIONS]
check(len(macros) == len(targets), f"{len(macros)} SRAMs, {len(targets)} expected")
for name, x, orient in targets:
    if len(srams.get(name, [])) != 1:
        check(False, f"{name}: {len(srams.get(name, []))} SRAMs match")
        continue
    inst = srams[name][0]
    box = microns(inst.getBBox())
    edge_ok = box[3] == SRAM_BAND[1] if orient == "MX" else box[1] == SRAM_BAND[0]
    check(box[0] == x and edge_ok and inst.getOrient() == orient and inst.isFixed(),
          f"{inst.getName()} {inst.getOrient()} at {text(box)}, {orient} at x {x:g} against "
          f"y {SRAM_BAND[1] if orient == 'MX' else SRAM_BAND[0]} expected")
    pins = [microns(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    pin_y = sum((pin[1] + pin[3]) / 2 for pin in pins) / max(len(pins), 1)
    facing = "north" if pin_y > (box[1] + box[3]) / 2 else "south"
    wanted = "north" if orient == "MX" else "south"
    stream = re.fullmatch(r"u_aln_sram(\d)", name)
    if stream:
        partition = microns(block.findInst(f"u_matcher{stream.group(1)}").getBBox())
        wanted = "north" if partition[1] >= box[3] else "south"
        wanted_ok = partition[0] <= box[0] and box[2] <= partition[2]
        check(facing == wanted and wanted_ok,
              f"{inst.getName()} pins face {facing}, toward u_matcher{stream.group(1)} at {text(partition)}")
    else:
        check(facing == wanted, f"{inst.getName()} pins face {facing}, toward the {wanted} band")

# monitor keep-out
inside = [inst.getName() for inst in block.getInsts() if overlaps(microns(inst.getBBox()), KEEP_OUT)]
check(not inside, f"no cell or SRAM inside the keep-out {text(KEEP_OUT)}"
      + (f", {len(inside)} inside: {' '.join(inside[:4])}" if inside else ""))
for inst in macros:
    space = distance(microns(inst.getBBox()), KEEP_OUT)
    check(space >= SRAM_KEEP_OUT_SPACE, f"{inst.getName()} {space:g} um from the keep-out, at least {SRAM_KEEP_OUT_SPACE}")
hard = [blockage for blockage in block.getBlockages()
        if not blockage.isSoft() and contains(microns(blockage.getBBox()), KEEP_OUT)]
check(bool(hard), "hard placement blockage over the keep-out")
blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
           if contains(microns(obstruction.getBBox()), KEEP_OUT)}
needed = LAYERS[:LAYERS.index(TOP_SIGNAL_LAYER) + 1]
check(all(layer in blocked for layer in needed), f"routing blockages over the keep-out on "
      f"{' '.join(layer for layer in needed if layer in blocked) or 'no layer'}, {needed[0]} to {needed[-1]} expected")

# channels between the partitions, which hold no cells
channels = [(CHANNEL[0], DIE[1], CHANNEL[1], SPINE[1]), (CHANNEL[0], SPINE[3], CHANNEL[1], DIE[3])]
for channel in channels:
    inside = [inst.getName() for inst in block.getInsts()
              if not inst.getMaster().isBlock() and overlaps(microns(inst.getBBox()), channel)]
    check(not inside, f"no cell in the channel {text(channel)}"
          + (f", {len(inside)} inside: {' '.join(sorted(inside)[:4])}" if inside else ""))
    hard = [blockage for blockage in block.getBlockages()
            if not blockage.isSoft() and contains(microns(blockage.getBBox()), channel)]
    check(bool(hard), f"hard placement blockage over the channel {text(channel)}")

# clock H-tree, from each partition's clk pin back through its buffers to the port
tree = set()
for name in PARTITIONS:
    net = block.findInst(name).findITerm("clk").getNet()
    while net is not None and net.getName() not in tree:
        tree.add(net.getName())
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not repeater(drivers[0]):
            break
        net = next((iterm.getNet() for iterm in drivers[0].getITerms() if iterm.isInputSignal()), None)
# signal and special wires
high, tree_high, crossing = set(), set(), set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    for layer, box in wire_shapes(net.getWire()):
        if layer not in LAYERS or LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER):
            (tree_high if net.getName() in tree else high).add(net.getName())
        if overlaps(box, KEEP_OUT):
            crossing.add(net.getName())
supply_over, other_over = 0, set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = None if box.isVia() else box.getTechLayer().getName()
            supply = net.getSigType() in ("POWER", "GROUND")
            if layer == SUPPLY_LAYER and not supply:
                high.add(net.getName())
            if overlaps(microns(box), KEEP_OUT):
                if supply and layer == SUPPLY_LAYER:
                    supply_over += 1
                else:
                    other_over.add(net.getName())
check(not high, f"no signal wire above {TOP_SIGNAL_LAYER} outside the clock H-tree ({len(high)} nets"
      + (f": {' '.join(sorted(high)[:4])}" if high else "") + f"), {len(tree_high)} H-tree nets on {SUPPLY_LAYER}")
check(not crossing and not other_over, f"only supply wires on {SUPPLY_LAYER} over the keep-out "
      f"({supply_over} supply shapes, {len(crossing)} signal nets, {len(other_over)} other special nets"
      + (f": {' '.join(sorted(crossing | other_over)[:4])}" if crossing or other_over else "") + ")")

# pins
edges = {"left": lambda box: box[0] == die[0], "right": lambda box: box[2] == die[2],
         "bottom": lambda box: box[1] == die[1], "top": lambda box: box[3] == die[3]}
placed = {label: 0 for label, _, _, _ in PIN_GROUPS}
for bterm in block.getBTerms():
    boxes = [(box.getTechLayer().getName(), microns(box)) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if bterm.getSigType() in ("POWER", "GROUND"):
        check(bool(boxes) and all(layer == SUPPLY_LAYER and (edges["left"](box) or edges["right"](box))
                                  for layer, box in boxes),
              f"supply pin {bterm.getName()}: {len(boxes)} shapes on {SUPPLY_LAYER} on the west and east edges")
        continue
    group = next((item for item in PIN_GROUPS if re.match(item[1], bterm.getName())), None)
    if group is None or len(boxes) != 1:
        check(False, f"pin {bterm.getName()}: {len(boxes)} shapes, {'a' if group else 'no'} side planned")
        continue
    label, _, edge, span = group
    layer, box = boxes[0]
    along = (box[1], box[3]) if edge in ("left", "right") else (box[0], box[2])
    if edges[edge](box) and span[0] <= along[0] and along[1] <= span[1]:
        placed[label] += 1
    else:
        check(False, f"pin {bterm.getName()} on {layer} at {text(box)}, not on the {edge} edge within {span}")
for label, _, edge, span in PIN_GROUPS:
    check(placed[label] > 0, f"{placed[label]} pins {label} on the {edge} edge between {span[0]:g} and {span[1]:g}")
clock = block.findBTerm("clk")
clock_boxes = [(box.getTechLayer().getName(), microns(box)) for pin in clock.getBPins() for box in pin.getBoxes()] \
    if clock else []
clock_layer, clock_box = clock_boxes[0] if len(clock_boxes) == 1 else (None, (-1, 0, -1, 0))
clock_x = (clock_box[0] + clock_box[2]) / 2
check(abs(clock_x - CLOCK_PIN_X) <= CLOCK_PIN_TOLERANCE and clock_layer == TOP_SIGNAL_LAYER,
      f"clk pin at x {clock_x:g} on {clock_layer}, within {CLOCK_PIN_TOLERANCE} um of {CLOCK_PIN_X} on {TOP_SIGNAL_LAYER}")

# utilization of the logic rows
row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
cell_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock() and not master.isFiller() and master.getType() != "CORE_SPACER":
        cell_area += master.getWidth() * master.getHeight()
utilization = 100.0 * cell_area / row_area if row_area else 0
# a miss that signoff/pending lists is open, and a row under which nothing fails fails
utilization_message = f"utilization {utilization:.1f}% of the logic rows, target {UTILIZATION_TARGET} +- {UTILIZATION_BOUND}%"
utilization_met = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_BOUND
pending_rows = [line.split()[0] for line in open("signoff/pending") if line.strip()]
if "trg_top/utilization" in pending_rows:
    if utilization_met:
        check(False, f"{utilization_message}, and signoff/pending still lists trg_top/utilization")
    else:
        print(f"OPEN  {utilization_message}, listed in signoff/pending")
else:
    check(utilization_met, utilization_message)

# scan chains
scan_flops = {inst.getName() for inst in block.getInsts()
              if not inst.getMaster().isBlock() and inst.getMaster().findMTerm("SCD") is not None}
partition_chains = {(name, int(match.group(1))) for name in PARTITIONS for iterm in block.findInst(name).getITerms()
                    for match in [re.fullmatch(r"scan_in\[(\d+)\]", iterm.getMTerm().getName())] if match}
chained, used = set(), set()
chains = 0
for index in range(SCAN_CHAINS):
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        check(False, f"chain {index}: scan_in[{index}] missing or unconnected")
        continue
    net, flops, latches, segments = start.getNet(), 0, 0, []
    while True:
        successors = chain_successors(net)
        if len(successors) != 1:
            check(False, f"chain {index}: {len(successors)} successors of {net.getName()} after {flops} flops")
            break
        kind, item, pin = successors[0]
        if kind == "port":
            ends_right = item.getName() == f"scan_out[{index}]" and len(segments) == PARTITION_CHAINS_PER_CHAIN
            latch_text = f", {latches} lockup latch{'es' if latches > 1 else ''}" if latches else ""
            check(ends_right, f"chain {index}: scan_in[{index}] to {item.getName()} through {flops} top flops{latch_text} "
                  f"and partition chains {' '.join(f'{n}[{i}]' for n, i in segments)}")
            chains += ends_right
            break
        key = (item.getName(), pin)
        if key in chained:
            check(False, f"chain {index} meets {item.getName()}{'' if pin is None else f'[{pin}]'} twice")
            break
        chained.add(key)
        if kind == "partition":
            segments.append(key)
            used.add(key)
            net = item.findITerm(f"scan_out[{pin}]").getNet()
        else:
            flops += kind == "flop"
            latches += kind == "latch"
            net = item.findITerm("Q").getNet()
        if net is None:
            check(False, f"chain {index}: {item.getName()} drives no net")
            break
check(chains == SCAN_CHAINS, f"{chains} scan chains, {SCAN_CHAINS} expected")
on_chains = {name for name, pin in chained if pin is None} & scan_flops
check(on_chains == scan_flops, f"{len(on_chains)} of {len(scan_flops)} scan flops on the chains")
check(used == partition_chains and len(partition_chains) == len(PARTITIONS) * PARTITION_SCAN_CHAINS,
      f"{len(used)} of {len(partition_chains)} partition chains on the block chains, "
      f"{PARTITION_SCAN_CHAINS} in each partition")
enable = block.findBTerm("scan_en")
enabled = fanout_nets(enable.getNet() if enable else None, set())
loose = [name for name in sorted(scan_flops)
         if block.findInst(name).findITerm("SCE").getNet() is None
         or block.findInst(name).findITerm("SCE").getNet().getName() not in enabled]
loose += [name for name in PARTITIONS if block.findInst(name).findITerm("scan_en").getNet() is None
          or block.findInst(name).findITerm("scan_en").getNet().getName() not in enabled]
check(not loose, f"scan_en reaches every scan flop and partition through buffers"
      + (f", {len(loose)} not: {' '.join(loose[:4])}" if loose else ""))

print("floorplan check: " + ("PASS" if not failures else f"FAIL ({len(failures)})"))
sys.exit(1 if failures else 0)
