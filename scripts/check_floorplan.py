"""Hold a placed partition to its floorplan and scan targets.

Usage: openroad -python -exit scripts/check_floorplan.py LAYOUT.def CONFIG.mk
The technology, cell and SRAM LEF files come from TECH_LEF, CELL_LEF and SRAM_LEFS.
"""
import os
import re
import sys

import odb
from openroad import Design, Tech

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_LAYER = "TopMetal1"
failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def repeater(inst):
    name = inst.getMaster().getName()
    return any(name.startswith(kind) for kind in ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate"))


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getName())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getName())
        opcode = decoder.next()
    return layers


def chain_successors(net):
    found = [("port", bterm) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            found.append(("flop", inst))
        elif repeater(inst):
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    found += chain_successors(out.getNet())
    return found


layout, config = sys.argv[1], sys.argv[2]
settings = read_settings(config)
tech = Tech()
for lef in [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["SRAM_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(layout)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()

# outline
for name, box in (("DIE_AREA", die), ("CORE_AREA", core)):
    expected = [round(float(value) * dbu) for value in settings[name].split()]
    found = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
    check(found == expected, f"{name.split('_')[0].lower()} {' '.join(f'{value / dbu:g}' for value in found)}, "
          f"{settings[name]} expected")

# utilization of the logic rows
row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
cell_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock() and not master.isFiller() and master.getType() != "CORE_SPACER":
        cell_area += master.getWidth() * master.getHeight()
utilization = 100.0 * cell_area / row_area
target = float(settings["UTILIZATION_TARGET"])
bound = float(settings["UTILIZATION_BOUND"])
utilization_message = f"utilization {utilization:.1f}% of the logic rows, target {target:.0f} +- {bound:.0f}%"
# a miss that signoff/pending lists is open, and a row under which nothing fails fails
pending_key = f"{block.getName()}/utilization"
pending_rows = [line.split()[0] for line in open("signoff/pending") if line.strip()]
if pending_key in pending_rows:
    if abs(utilization - target) <= bound:
        check(False, f"{utilization_message}, and signoff/pending still lists {pending_key}")
    else:
        print(f"OPEN  {utilization_message}, listed in signoff/pending")
else:
    check(abs(utilization - target) <= bound, utilization_message)

# SRAM stack
sites = block.getRows()[0].getSite()
stack = settings["MACRO_STACK"].split()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
check(len(macros) == len(stack) // 3, f"{len(macros)} SRAMs, {len(stack) // 3} expected")
top = core.yMax()
gap_above = 0.0
for name, orient, gap in zip(stack[0::3], stack[1::3], stack[2::3]):
    matches = [inst for inst in macros if re.search(r"(^|[./\\])" + re.escape(name) + r"[./\\]+u_sram$", inst.getName())]
    if len(matches) != 1:
        check(False, f"{name}: {len(matches)} SRAMs match")
        continue
    inst = matches[0]
    box = inst.getBBox()
    left = float(settings["MACRO_LEFT"])
    check(inst.getOrient() == orient, f"{inst.getName()} orientation {inst.getOrient()}, {orient} expected")
    check(inst.isFixed(), f"{inst.getName()} is fixed")
    check(0 <= box.xMin() / dbu - left < sites.getWidth() / dbu,
          f"{inst.getName()} left edge at {box.xMin() / dbu:.2f}, within a site of {left}")
    check((box.xMin() - core.xMin()) % sites.getWidth() == 0 and (box.yMin() - core.yMin()) % sites.getHeight() == 0,
          f"{inst.getName()} on the site and row grid")
    check(box.xMin() % 5 == 0 and box.yMin() % 5 == 0, f"{inst.getName()} on the manufacturing grid")
    space = (top - box.yMax()) / dbu
    check(0 <= space < sites.getHeight() / dbu,
          f"{inst.getName()} top edge {space:.2f} um below the place above it")
    gap_above = float(gap)
    top = box.yMin() - int(gap_above * dbu)

# pins
span = [float(value) for value in settings["PIN_SPAN"].split()]
edge = settings["PIN_EDGE"]
signal_pins = 0
for bterm in block.getBTerms():
    boxes = [(box.getTechLayer().getName(), box) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if bterm.getSigType() in ("POWER", "GROUND"):
        check(bool(boxes) and all(layer == SUPPLY_LAYER for layer, _ in boxes),
              f"supply pin {bterm.getName()} on {SUPPLY_LAYER}")
        continue
    signal_pins += 1
    if len(boxes) != 1:
        check(False, f"pin {bterm.getName()} has {len(boxes)} shapes")
        continue
    layer, box = boxes[0]
    middle = (box.xMin() + box.xMax()) / 2 / dbu
    sides = {"bottom": box.yMin() == die.yMin(), "top": box.yMax() == die.yMax(),
             "left": box.xMin() == die.xMin(), "right": box.xMax() == die.xMax()}
    if not (sides[edge] and span[0] <= middle <= span[1] and layer == settings["PIN_LAYER"]):
        check(False, f"pin {bterm.getName()} on {layer} at x {middle:.2f}, not on the {edge} edge within {span}")
check(signal_pins == len([b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]),
      f"{signal_pins} signal pins on the {edge} edge between x {span[0]:.0f} and {span[1]:.0f} on {settings['PIN_LAYER']}")
clock = block.findBTerm("clk").getBPins()[0].getBoxes()[0]
clock_x = (clock.xMin() + clock.xMax()) / 2 / dbu
check(abs(clock_x - float(settings["CLOCK_PIN_X"])) <= 0.25,
      f"clk pin at x {clock_x:.3f}, within a track of {settings['CLOCK_PIN_X']}")

# routing layers
top_index = LAYERS.index(TOP_SIGNAL_LAYER)
check(LAYERS.index(settings["MAX_ROUTING_LAYER"]) <= top_index,
      f"flow routes signals up to {settings['MAX_ROUTING_LAYER']}, limit {TOP_SIGNAL_LAYER}")
high = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    if any(layer in LAYERS and LAYERS.index(layer) > top_index for layer in wire_layers(net.getWire())):
        high.add(net.getName())
check(not high, f"no signal wire above {TOP_SIGNAL_LAYER} ({len(high)} nets)")

# scan chains
scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().findMTerm("SCD") is not None}
chained = set()
chains = 0
for index in range(int(settings["SCAN_CHAINS"]) + 1):
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        continue
    net, length, last = start.getNet(), 0, None
    while True:
        successors = chain_successors(net)
        if len(successors) != 1:
            check(False, f"scan_in[{index}]: {len(successors)} successors of {net.getName()} after {length} flops, "
                  + ", ".join(item.getName() for _, item in successors))
            break
        kind, item = successors[0]
        if kind == "port":
            ends_right = item.getName() == f"scan_out[{index}]"
            sync_end = last is not None and re.fullmatch(
                settings["SCAN_NOT_LAST"].replace("*", ".*"), last.getName())
            check(ends_right and not sync_end,
                  f"chain {index}: scan_in[{index}] to {item.getName()} through {length} flops, last {last.getName() if last else None}")
            chains += ends_right
            break
        if item.getName() in chained:
            check(False, f"chain {index} meets {item.getName()} twice")
            break
        chained.add(item.getName())
        length += 1
        last = item
        net = item.findITerm("Q").getNet()
        if net is None:
            check(False, f"{item.getName()} has no Q net")
            break
check(chains == int(settings["SCAN_CHAINS"]), f"{chains} scan chains, {settings['SCAN_CHAINS']} expected")
check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops on the chains")

print("floorplan check: " + ("PASS" if not failures else f"FAIL ({len(failures)})"))
sys.exit(1 if failures else 0)
