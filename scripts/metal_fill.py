"""Draw fill into the top cell of a streamed block, so that the kit's density rules hold.

Usage: python3 scripts/metal_fill.py --input IN.gds --top NAME --output OUT.gds [--threads N]
       [--keep-out "LEFT BOTTOM RIGHT TOP" ...] [--blocks REGEX] [--memories REGEX]
       [--topmetal2-straps "PITCH LOW HIGH"] [--report FILE]

Widths, spaces and keep-outs are the IHP SG13G2 layout rules for filler as the kit's KLayout decks
code them (libs.tech/klayout/tech/drc/rule_decks: the filler tables under feol and beol, and
sg13g2_maximal.drc for widths and spaces between fill), with the larger value where the kit's rule
table (sg13g2_tech_default.json) and its decks disagree, except the fill-to-fill space of Metal2
and Metal3 (see DENSE_METAL_STAGES). The density limits are those of the kit's
density.drc. Metal1 to Metal5 fill is cut back where it would break the minimum fill width or
fill-to-fill space as sg13g2_maximal.drc measures them (see fill_rules).
"""
import argparse
import fnmatch
import multiprocessing
import os
import sys
import tempfile
import time

import klayout.db as db

GRID_UM = 0.005
WINDOW_UM, WINDOW_STEP_UM = 800.0, 400.0

# name: layer, direction, fill-to-drawing space, fill-to-fill space, inset from the block's edge, and the limits
# (global minimum and maximum, window minimum and maximum)
# Metal2 comes within the fill-to-drawing space of the block's edge, since fill in the block and
# around it then stands twice that apart, and the partition's Metal2 needs the room: with 2 um it
# read 34.73% of the area against the 35% minimum on release 2.0's partition, with 0.42 um 35.08%.
METALS = {
    "Metal1": (8, "horizontal", 0.42, 0.6, 2.0, (0.35, 0.60, 0.25, 0.75)),
    "Metal2": (10, "vertical", 0.42, 0.42, 0.42, (0.35, 0.60, 0.25, 0.75)),
    "Metal3": (30, "horizontal", 0.42, 0.42, 2.0, (0.35, 0.60, 0.25, 0.75)),
    "Metal4": (50, "vertical", 0.42, 0.6, 2.0, (0.35, 0.60, 0.25, 0.75)),
    "Metal5": (67, "horizontal", 0.42, 0.6, 2.0, (0.35, 0.60, 0.25, 0.75)),
    "TopMetal1": (126, "vertical", 3.2, 3.2, 4.0, (0.25, 0.70, None, None)),
    "TopMetal2": (134, "horizontal", 3.2, 3.2, 4.0, (0.25, 0.70, None, None)),
}
# stages as width, height, pitch and origin in x and y
# Squares on a grid take the open ground. Between wires they seldom fit, so what is left there
# is filled whole and cut into pieces of the largest fill size (see rest_fill).
METAL_STAGES = [(4.0, 4.0, 5.2, 5.2, 0.0, 0.0)]
# Metal2 and Metal3 carry most of the logic's wires and have the least open ground, so their
# squares take the largest fill size at the fill-to-fill space that the kit's deck checks
# (M2Fil.b and M3Fil.b, 0.42 um in sg13g2_maximal.drc; the rule table gives 0.6, which the
# other metals keep). At 0.6 um and 4 um squares the partition's Metal2 came to 34.03% of
# its area against the 35% global minimum, at 0.42 um and 5 um squares to 35.39% (layout of
# run trg_matcher/020).
DENSE_METAL_STAGES = {"Metal2": [(5.0, 5.0, 5.42, 5.42, 0.0, 0.0)], "Metal3": [(5.0, 5.0, 5.42, 5.42, 0.0, 0.0)]}
TOPMETAL_STAGES = [(10.0, 10.0, 13.2, 13.2, 0.0, 0.0), (5.0, 5.0, 8.2, 8.2, 0.0, 0.0)]
# MFil.a1 and MFil.a2: fill from 1 to 5 um wide
METAL_WIDTH = (1.0, 5.0)
# a TRANS marking keeps metal fill 1.0 um away, TopMetal fill 4.9 um (MFil.d, TM1Fil.d, TM2Fil.d)
TRANS = (26, 0)
TRANS_SPACE = {"Metal": 1.0, "TopMetal": 4.9}
NO_METAL_FILL = (160, 0)

# front end, drawn between cells alone
ACTIV, GATPOLY = (1, 0), (5, 0)
CONT, NWELL, NBULAY, PWELL_BLOCK = (6, 0), (31, 0), (32, 0), (46, 21)
PSD, NSD_BLOCK, SALBLOCK = (14, 0), (7, 21), (28, 0)
ACTIV_STAGES = [(3.4, 3.4, 5.0, 5.0, 0.0, 0.0), (1.4, 1.4, 2.4, 2.4, 0.0, 0.0)]
GATPOLY_STAGES = [(5.0, 1.4, 6.0, 3.0, 0.0, 0.0), (1.4, 1.4, 2.4, 2.4, 0.0, 0.0)]
FRONT_INSET = 2.0

PURPOSE_FILL, PURPOSE_NOFILL, PURPOSE_SLIT, PURPOSE_MASK = 22, 23, 24, 20


def um(layout, value):
    return int(round(value / layout.dbu))


def on_grid(layout, value):
    step = um(layout, GRID_UM)
    return int(round(value / layout.dbu / step)) * step


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def shapes_of(layout, top, layer, blocks, within=None):
    """Every shape of one layer in the top cell and below it, the blocks' insides left out."""
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index) if within is None else db.RecursiveShapeIterator(layout, top, index, within, False)
    if blocks:
        shapes.unselect_cells(blocks)
    return db.Region(shapes)


def outlines(layout, top, pattern, exclude=False):
    """Outlines of the top cell's instances whose cell name matches the pattern, or of all others."""
    found = db.Region()
    for instance in top.each_inst():
        if fnmatch.fnmatchcase(instance.cell.name, pattern) != exclude:
            found.insert(instance.bbox())
    return found.merged()


def boundary(layout, top):
    index = layout.find_layer(189, 0)
    if index is not None and not top.shapes(index).is_empty():
        return db.Region(top.shapes(index)).merged()
    return db.Region(top.bbox())


def fill_pattern(layout, allowed, width, height, pitch_x, pitch_y, origin):
    """Boxes of width x height on a fixed grid, wherever one fits in allowed."""
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    host, piece = scratch.create_cell("host"), scratch.create_cell("piece")
    layer = scratch.layer(0, 0)
    box = db.Box(0, 0, on_grid(layout, width), on_grid(layout, height))
    piece.shapes(layer).insert(box)
    host.fill_region(allowed, piece.cell_index(), box, db.Vector(on_grid(layout, pitch_x), 0),
                     db.Vector(0, on_grid(layout, pitch_y)), db.Point(on_grid(layout, origin[0]), on_grid(layout, origin[1])))
    # a region read from a layout follows it lazily, so the boxes are copied before the scratch layout goes
    placed = db.Region()
    placed.insert(host.begin_shapes_rec(layer))
    return placed


def staged(layout, allowed, stages, fill_space):
    """Each stage fills what the larger ones before it left, a fill space away from them."""
    placed = db.Region()
    for width, height, pitch_x, pitch_y, origin_x, origin_y in stages:
        room = allowed - placed.sized(um(layout, fill_space))
        placed += fill_pattern(layout, room, width, height, pitch_x, pitch_y, (origin_x, origin_y))
    return placed


def rest_fill(layout, room, fill_space, narrowest, widest):
    """The room itself, less what is too narrow, cut by a grid of fill spaces into pieces no wider than allowed."""
    half = um(layout, narrowest / 2)
    opened = room.sized(-half).sized(half)
    bbox, pitch, cut = opened.bbox(), on_grid(layout, widest + fill_space), on_grid(layout, fill_space)
    lines = db.Region()
    for x in range(bbox.left - bbox.left % pitch, bbox.right + pitch, pitch):
        lines.insert(db.Box(x - cut, bbox.bottom - pitch, x, bbox.top + pitch))
    for y in range(bbox.bottom - bbox.bottom % pitch, bbox.top + pitch, pitch):
        lines.insert(db.Box(bbox.left - pitch, y - cut, bbox.right + pitch, y))
    pieces = (opened - lines).sized(-half).sized(half)
    step = um(layout, GRID_UM)
    # Sizing next to a slanted edge can leave a point between grid lines; such pieces are dropped.
    return db.Region([piece for piece in pieces.each() if piece.is_rectilinear()
                      and all(point.x % step == 0 and point.y % step == 0 for point in piece.each_point_hull())])


def on_grid_box(layout, box, grow):
    """The box on the grid outward, grown by at least grow and one step more all round (a touch point
    gives a box of no area)."""
    step = um(layout, GRID_UM)
    grow += step + (-grow) % step
    return db.Box(box.left - box.left % step - grow, box.bottom - box.bottom % step - grow,
                  box.right + (-box.right) % step + grow, box.top + (-box.top) % step + grow)


def fill_cuts(layout, fill, fill_space, narrowest):
    """Where fill breaks the kit's fill width or fill-to-fill space rule, the fill to cut away.

    The checks are set as sg13g2_maximal.drc sets MnFil.a1 and MnFil.b: Euclidian distance, edges
    at 90 degrees or more left out, and touch points counted. Width reads fill merged across touch
    points, space reads each touching piece on its own. A width conflict is a neck between two
    corners of one piece: a fill space is cut through it. A space conflict pushes both pieces back
    by half of what the fill space lacks.
    """
    merged = fill.dup()
    merged.min_coherence = False
    separate = fill.dup()
    separate.min_coherence = True
    space = um(layout, fill_space)
    cuts = db.Region()
    for pair in merged.width_check(um(layout, narrowest), False, db.Region.Euclidian).each():
        cuts.insert(on_grid_box(layout, pair.bbox(), space // 2))
    for pair in separate.space_check(space, False, db.Region.Euclidian).each():
        cuts.insert(on_grid_box(layout, pair.bbox(), (space - pair.distance() + 1) // 2))
    return cuts


def fill_rules(layout, fill, fill_space, narrowest, rounds=6):
    """Fill cut back around each conflict and opened to the narrowest width, until none is left.

    Opening the room to the narrowest width keeps every piece that wide along x and y, but where
    drawn shapes stand nearly corner to corner it leaves pieces closer than the fill space, or
    joined by a diagonal neck narrower than the narrowest width. After the last round any piece
    that still takes part in a conflict is dropped whole.
    """
    half = um(layout, narrowest / 2)
    for _ in range(rounds):
        cuts = fill_cuts(layout, fill, fill_space, narrowest)
        if cuts.is_empty():
            return fill
        fill = (fill - cuts).sized(-half).sized(half)
    cuts = fill_cuts(layout, fill, fill_space, narrowest)
    separate = fill.dup()
    separate.min_coherence = True
    return separate.not_interacting(cuts)


def metal_fill(job):
    name, settings = job
    layout = load(settings["input"])
    top = layout.cell(settings["top"])
    number, direction, drawn_space, fill_space, inset, _ = METALS[name]
    top_metal = name.startswith("TopMetal")
    blocks = settings["blocks"]

    area = boundary(layout, top).sized(-um(layout, inset))
    taken = db.Region()
    for purpose in (0, 2, PURPOSE_FILL):
        taken += shapes_of(layout, top, (number, purpose), blocks)
    blocked = taken.sized(um(layout, drawn_space))
    for purpose in (PURPOSE_NOFILL, PURPOSE_SLIT):
        blocked += shapes_of(layout, top, (number, purpose), blocks)
    blocked += shapes_of(layout, top, NO_METAL_FILL, blocks)
    blocked += shapes_of(layout, top, TRANS, blocks).sized(um(layout, TRANS_SPACE["TopMetal" if top_metal else "Metal"]))
    if blocks:
        blocked += outlines(layout, top, blocks).sized(um(layout, inset))
    if settings["memories"] and number in (8, 10, 30, 50):
        blocked += outlines(layout, top, settings["memories"])
    for box in settings["keep_out"]:
        blocked += db.Region(db.DBox(*box).to_itype(layout.dbu)).sized(um(layout, inset))
    allowed = area - blocked

    stages = TOPMETAL_STAGES if top_metal else DENSE_METAL_STAGES.get(name, METAL_STAGES)
    if name == "TopMetal2":
        # The top's TopMetal2 straps cross the block at LOW to HIGH in every PITCH of height, so fill
        # takes one row of squares in each gap, a fill space clear of both straps.
        pitch, low, high = settings["topmetal2_straps"]
        gap_low, gap_high = high + drawn_space, low + pitch - drawn_space
        size = min(10.0, gap_high - gap_low)
        bbox = top.dbbox()
        straps = db.Region()
        row = low - pitch * (1 + int((low - bbox.bottom) // pitch))
        while row < bbox.top + pitch:
            straps.insert(db.DBox(bbox.left - pitch, row, bbox.right + pitch, row + high - low).to_itype(layout.dbu))
            row += pitch
        allowed -= straps.sized(um(layout, drawn_space))
        stages = [(size, size, size + fill_space, pitch, 0.0, gap_low + (gap_high - gap_low - size) / 2)]
    placed = staged(layout, allowed, stages, fill_space)
    if not top_metal:
        placed += rest_fill(layout, allowed - placed.sized(um(layout, fill_space)), fill_space, *METAL_WIDTH)
        placed = fill_rules(layout, placed, fill_space, METAL_WIDTH[0])
    return name, placed


def front_fill(settings):
    """Activ and GatPoly fill between the cells, far from every well, implant and gate."""
    layout = load(settings["input"])
    top = layout.cell(settings["top"])
    blocks = settings["blocks"]
    area = boundary(layout, top).sized(-um(layout, FRONT_INSET))
    room = area - outlines(layout, top, "VIA_*", exclude=True).sized(um(layout, 1.2))
    for box in settings["keep_out"]:
        room -= db.Region(db.DBox(*box).to_itype(layout.dbu)).sized(um(layout, FRONT_INSET))
    for layer in (ACTIV, GATPOLY):
        room -= shapes_of(layout, top, (layer[0], PURPOSE_NOFILL), blocks)

    # only shapes within reach of the room between the cells are read
    def near(layers, space):
        found, reach = db.Region(), room.sized(um(layout, space))
        for layer in layers:
            found += shapes_of(layout, top, layer, blocks, reach)
        return found.sized(um(layout, space))

    room -= near([NWELL, NBULAY, TRANS], 1.2) + near([PWELL_BLOCK], 1.5)

    # AFil.c1, AFil.c, AFil.b (1.0 in the rule table, 0.42 in the deck)
    activ_room = room - near([ACTIV, (1, PURPOSE_FILL), (1, PURPOSE_MASK)], 1.0) - near([CONT, GATPOLY], 1.2)
    activ = staged(layout, activ_room, ACTIV_STAGES, 1.0)

    # GFil.d, GFil.c; kept off the Activ fill too, so that no fill gate is formed
    gatpoly_room = (room - near([ACTIV, CONT, GATPOLY, PSD, NSD_BLOCK, SALBLOCK, (1, PURPOSE_FILL), (5, PURPOSE_FILL)], 1.2)
                    - activ.sized(um(layout, 1.2)))
    gatpoly = staged(layout, gatpoly_room, GATPOLY_STAGES, 0.8)
    return [("Activ", activ), ("GatPoly", gatpoly)]


def run_job(job):
    started = time.time()
    name, settings = job
    results = front_fill(settings) if name == "front" else [metal_fill(job)]
    written = []
    for name, region in results:
        path = os.path.join(settings["scratch"], f"{name}.oas")
        scratch = db.Layout()
        scratch.dbu = settings["dbu"]
        cell = scratch.create_cell("fill")
        cell.shapes(scratch.layer(0, 0)).insert(region)
        scratch.write(path)
        written.append((name, path, region.count()))
    return written, time.time() - started


FILL_LAYER = {"Activ": (1, PURPOSE_FILL), "GatPoly": (5, PURPOSE_FILL),
              **{name: (spec[0], PURPOSE_FILL) for name, spec in METALS.items()}}
DENSITY_LAYERS = {
    "Activ": ([(1, 0), (1, PURPOSE_FILL), (1, PURPOSE_MASK)], (0.35, 0.55, 0.25, 0.65)),
    "GatPoly": ([(5, 0), (5, PURPOSE_FILL)], (0.15, None, None, None)),
    **{name: ([(spec[0], 0), (spec[0], PURPOSE_FILL)], spec[5]) for name, spec in METALS.items()},
}


def windows(bbox):
    """The density deck's 800 um windows at a 400 um step, with the last row and column ending on the edge."""
    def starts(low, high):
        if high - low <= WINDOW_UM:
            return [low]
        found, at = [], low
        while at + WINDOW_UM <= high + 1e-6:
            found.append(at)
            at += WINDOW_STEP_UM
        if found[-1] + WINDOW_UM < high - 1e-6:
            found.append(high - WINDOW_UM)
        return found
    return [db.DBox(x, y, min(x + WINDOW_UM, bbox.right), min(y + WINDOW_UM, bbox.top))
            for x in starts(bbox.left, bbox.right) for y in starts(bbox.bottom, bbox.top)]


def density(layout, top, lines):
    """Global and worst window density of each layer, as the density deck measures them."""
    chip = boundary(layout, top)
    area = chip.area()
    failed = []
    for name, (layers, (low, high, window_low, window_high)) in DENSITY_LAYERS.items():
        material = db.Region()
        for layer in layers:
            material += shapes_of(layout, top, layer, None)
        if name not in ("Activ", "GatPoly"):
            material -= shapes_of(layout, top, (layers[0][0], PURPOSE_SLIT), None)
        material.merge()
        ratio = material.area() / area
        text = f"{name:10s} {100 * ratio:6.2f}%"
        bad = (low is not None and ratio < low) or (high is not None and ratio > high)
        if window_low is not None:
            ratios = []
            for window in windows(chip.bbox().to_dtype(layout.dbu)):
                inside = chip & db.Region(window.to_itype(layout.dbu))
                ratios.append((material & inside).area() / inside.area())
            text += f"   windows {100 * min(ratios):6.2f}% to {100 * max(ratios):6.2f}%"
            bad = bad or min(ratios) < window_low or max(ratios) > window_high
        lines.append(text + ("   OUT OF LIMITS" if bad else ""))
        if bad:
            failed.append(name)
    return failed


def parse_box(text):
    values = [float(value) for value in text.split()]
    if len(values) != 4:
        raise argparse.ArgumentTypeError(f"a keep-out needs four numbers, not '{text}'")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--input", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--keep-out", type=parse_box, action="append", default=[])
    parser.add_argument("--blocks", default="", help="cells placed as filled blocks: their outlines take no fill")
    parser.add_argument("--memories", default="", help="cells whose outlines take no fill on Metal1 to Metal4")
    parser.add_argument("--topmetal2-straps", default="", help="PITCH LOW HIGH of the parent's TopMetal2 straps")
    parser.add_argument("--report", default="")
    options = parser.parse_args()

    started = time.time()
    layout = load(options.input)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"fill: no cell {options.top} in {options.input}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"fill: {options.input} has {len(layout.top_cells())} top cells")
    for number, _ in FILL_LAYER.values():
        index = layout.find_layer(number, PURPOSE_FILL)
        if index is not None and not top.shapes(index).is_empty():
            sys.exit(f"fill: {options.input} holds fill on {number}/{PURPOSE_FILL} already")

    with tempfile.TemporaryDirectory() as scratch:
        settings = {"input": options.input, "top": options.top, "blocks": options.blocks, "memories": options.memories,
                    "keep_out": options.keep_out, "scratch": scratch, "dbu": layout.dbu,
                    "topmetal2_straps": [float(value) for value in options.topmetal2_straps.split()]}
        names = [name for name in METALS if name != "TopMetal2" or settings["topmetal2_straps"]]
        jobs = [("front", settings)] + [(name, settings) for name in names]
        with multiprocessing.get_context("fork").Pool(options.threads) as pool:
            results = pool.map(run_job, jobs, chunksize=1)
        lines = []
        for written, seconds in results:
            for name, path, count in written:
                piece = load(path)
                region = db.Region(piece.top_cell().begin_shapes_rec(piece.layer(0, 0)))
                top.shapes(layout.layer(*FILL_LAYER[name])).insert(region)
                lines.append(f"{name:10s} {count:9d} fill shapes")
            print(f"fill: {', '.join(name for name, _, _ in written)} in {seconds:.0f} s", flush=True)

    for box in options.keep_out:
        zone = db.Region(db.DBox(*box).to_itype(layout.dbu))
        for name, (number, purpose) in FILL_LAYER.items():
            index = layout.find_layer(number, purpose)
            if index is not None and not (db.Region(top.shapes(index)) & zone).is_empty():
                sys.exit(f"fill: {name} fill inside the keep-out {box}")
    step = um(layout, GRID_UM)
    for name, (number, purpose) in FILL_LAYER.items():
        index = layout.find_layer(number, purpose)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if any(value % step for value in (box.left, box.bottom, box.right, box.top)):
                sys.exit(f"fill: {name} fill off the {GRID_UM} um grid at {box.to_dtype(layout.dbu)}")

    options_out = db.SaveLayoutOptions()
    options_out.write_context_info = False
    layout.write(options.output, options_out)
    lines.append(f"fill drawn in {time.time() - started:.0f} s")

    failed = density(layout, top, lines) if options.report else []
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.report:
        with open(options.report, "w") as report:
            report.write(text)
    if failed:
        sys.exit(f"fill: density out of limits on {', '.join(failed)}")


if __name__ == "__main__":
    main()
