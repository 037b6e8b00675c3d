"""Run the kit's filler rules on a filled stream, over the whole die or in windows cut out of it.

Usage: python3 scripts/fill_drc.py --gds FILLED.gds --top NAME --out DIR [--threads N]
       [--window "X Y" ...] [--size UM] [--margin UM]

Sign-off's DRC runs the kit's main deck on the whole stream, and leaves the kit's extra rules
(sg13g2_maximal.drc) out of a release of over 10,000 cells. The fill width and fill-to-fill space
rules (M1Fil.a1 to M5Fil.b, AFil and GFil among them) are only in that deck.

Whole die: the fill layers (purpose 22) of every cell, the TRANS marking and PWell:block are
written flat into a stream of their own, and the kit's sg13g2_maximal.drc runs on it unchanged.
Each of that deck's 30 rules named with 'Fil.' reads only these layers, so it is judged in full
this way, and any of its markers fails the check. The deck's other rules read layers that this
stream leaves out, so their markers are listed and not judged. A report that lacks one of the 30
filler rules, or a deck that stops, fails.

Windows (--window, centres in um): each window of --size um is cut out of the stream with every
layer, and the kit's run_drc.py runs its main deck and sg13g2_maximal.drc on it (density left out,
as a window is not the die), --threads windows at a time. A marker that comes within --margin um
of the cut is listed apart, as the cut itself makes shapes narrow and leaves taps and neighbours
out; every other marker fails.
"""
import argparse
import multiprocessing
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DRC_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
MAXIMAL = os.path.join(DRC_DIR, "rule_decks", "sg13g2_maximal.drc")
RUN_DRC = os.path.join(DRC_DIR, "run_drc.py")
FILL_PURPOSE = 22
FILL_LAYERS = [1, 5, 8, 10, 30, 50, 67, 126, 134]   # Activ, GatPoly, Metal1 to Metal5, TopMetal1, TopMetal2
TRANS, PWELL_BLOCK = (26, 0), (46, 21)
FILLER_RULE = re.compile(r"Fil\.")
# the filler rules that the whole-die check must find in the deck's report, or it fails
EXPECTED = (["AFil.a", "AFil.a1", "AFil.b", "AFil.i", "GFil.a", "GFil.b", "GFil.c", "GFil.f", "GFil.j"]
            + [f"M{n}Fil.{rule}" for n in range(1, 6) for rule in ("a1", "b", "d")]
            + [f"TM{n}Fil.{rule}" for n in (1, 2) for rule in ("a", "b", "d")])


def markers(report):
    """Markers of a KLayout report database: rule name to a list of boxes in um."""
    root = ElementTree.parse(report).getroot()
    found = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            found.setdefault(name.strip("'"), [])
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        boxes = []
        for value in item.iter("value"):
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value.text or "")]
            if len(numbers) >= 2:
                xs, ys = numbers[0::2], numbers[1::2]
                boxes.append((min(xs), min(ys), max(xs), max(ys)))
        found.setdefault(rule, []).append(boxes[0] if boxes else None)
    return found


def fill_only(gds, top, path):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"fill-drc: no cell {top} in {gds}")
    out = db.Layout()
    out.dbu = layout.dbu
    target = out.create_cell(top)
    counts = {}
    for layer, purpose in [(number, FILL_PURPOSE) for number in FILL_LAYERS] + [TRANS, PWELL_BLOCK]:
        index = layout.find_layer(layer, purpose)
        if index is None:
            continue
        region = db.Region(cell.begin_shapes_rec(index))
        counts[f"{layer}/{purpose}"] = region.count()
        target.shapes(out.layer(layer, purpose)).insert(region)
    if not any(counts.get(f"{number}/{FILL_PURPOSE}") for number in (8, 10, 30, 50, 67)):
        sys.exit(f"fill-drc: {gds} holds no metal fill")
    out.write(path)
    return counts


def whole_die(options):
    stream = os.path.join(options.out, f"{options.top}_fill_only.gds")
    counts = fill_only(options.gds, options.top, stream)
    print("fill-drc: shapes " + ", ".join(f"{layer} {count}" for layer, count in counts.items()), flush=True)
    report = os.path.join(options.out, f"{options.top}_maximal.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", MAXIMAL, "-rd", f"input={stream}", "-rd", f"topcell={options.top}",
               "-rd", f"report={report}", "-rd", f"log={os.path.join(options.out, options.top + '_maximal.log')}",
               "-rd", f"threads={options.threads}", "-rd", "run_mode=deep"]
    with open(os.path.join(options.out, f"{options.top}_maximal.out"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(report):
        print(f"fill-drc: the deck stopped with status {status}; see {log.name}")
        return False
    found = markers(report)
    missing = [rule for rule in EXPECTED if rule not in found]
    failed = bool(missing)
    for rule in missing:
        print(f"fill-drc: FAIL no rule {rule} in the deck's report")
    for rule in sorted(found):
        count = len(found[rule])
        if FILLER_RULE.search(rule):
            where = "; ".join(f"({box[0]:.3f}, {box[1]:.3f})" for box in found[rule][:3] if box)
            print(f"fill-drc: {'FAIL' if count else 'pass'} {rule} {count} markers" + (f" at {where}" if count else ""))
            failed = failed or count > 0
        elif count:
            print(f"fill-drc: not judged {rule} {count} markers (the stream holds fill, TRANS and PWell:block alone)")
    judged = sum(1 for rule in found if FILLER_RULE.search(rule))
    print(f"fill-drc: {options.top} whole die, {judged} filler rules of sg13g2_maximal.drc: {'FAIL' if failed else 'pass'}")
    return not failed


def cut_windows(options):
    """Each window cut out of the stream with every layer, into a folder of its own."""
    layout = db.Layout()
    layout.read(options.gds)
    cell = layout.cell(options.top)
    if cell is None:
        sys.exit(f"fill-drc: no cell {options.top} in {options.gds}")
    half = options.size / 2
    windows = []
    for number, (x, y) in enumerate(options.window):
        box = db.DBox(x - half, y - half, x + half, y + half)
        clipped = layout.cell(layout.clip(cell.cell_index(), box))
        name = f"{options.top}_w{number}"
        clipped.name = name
        folder = os.path.join(options.out, name)
        os.makedirs(folder, exist_ok=True)
        save = db.SaveLayoutOptions()
        save.select_cell(clipped.cell_index())
        layout.write(os.path.join(folder, f"{name}.gds"), save)
        windows.append((number, (x, y), name, folder))
    return windows


def judge_window(options, number, centre, name, folder):
    x, y = centre
    half = options.size / 2
    box = db.DBox(x - half, y - half, x + half, y + half)
    command = [sys.executable, RUN_DRC, f"--path={os.path.join(folder, name + '.gds')}", f"--topcell={name}",
               f"--run_dir={folder}", "--no_density", "--density_thr=1"]
    with open(os.path.join(folder, "run_drc.out"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    # run_drc.py ends with status 1 on any marker, and merges the decks' reports into one
    entries = os.listdir(folder)
    logs = [deck for deck in ("main", "sg13g2_maximal") if f"{name}_{name}_{deck}.log" in entries]
    decks = [os.path.join(folder, entry) for entry in entries if entry == f"{name}_{name}_full.lyrdb"]
    if len(logs) != 2 or len(decks) != 1 or status not in (0, 1):
        print(f"fill-drc: FAIL window {number} at ({x}, {y}): decks run {', '.join(logs) or 'none'}, "
              f"{len(decks)} merged report, run_drc.py status {status}")
        return False
    inner = box.enlarged(-options.margin, -options.margin)
    failed = False
    lines = []
    for report in decks:
        for rule, boxes in sorted(markers(report).items()):
            # a marker whose place can't be read counts as inside
            inside = [b for b in boxes if not b or (inner.contains(db.DPoint(b[0], b[1])) and inner.contains(db.DPoint(b[2], b[3])))]
            at_cut = len(boxes) - len(inside)
            if inside:
                failed = True
                where = "; ".join(f"({b[0]:.3f}, {b[1]:.3f})" if b else "(no place)" for b in inside[:3])
                lines.append(f"  FAIL {rule} {len(inside)} markers at {where}")
            if at_cut:
                lines.append(f"  at the cut {rule} {at_cut} markers")
    text = (f"fill-drc: window {number} of {options.size} um at ({x}, {y}), main deck and sg13g2_maximal.drc: "
            f"{'FAIL' if failed else 'pass'}\n" + "".join(line + "\n" for line in lines))
    with open(os.path.join(folder, "result.txt"), "w") as result:
        result.write(text)
    print(text, end="", flush=True)
    return not failed


def parse_centre(text):
    values = [float(value) for value in text.split()]
    if len(values) != 2:
        raise argparse.ArgumentTypeError(f"a window centre needs two numbers, not '{text}'")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--window", type=parse_centre, action="append", default=[])
    parser.add_argument("--size", type=float, default=60.0)
    parser.add_argument("--margin", type=float, default=8.0)
    options = parser.parse_args()
    # the deck writes its report relative to the stream's folder, so every path is made absolute
    options.out, options.gds = os.path.abspath(options.out), os.path.abspath(options.gds)
    os.makedirs(options.out, exist_ok=True)
    if options.window:
        # each window's decks run on one core or little more, so windows go side by side
        jobs = [(options, *window) for window in cut_windows(options)]
        with multiprocessing.get_context("fork").Pool(options.threads) as pool:
            results = pool.starmap(judge_window, jobs, chunksize=1)
    else:
        results = [whole_die(options)]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
