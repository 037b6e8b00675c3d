"""Start cells that an ECO layout removed or moved, as a [frozen] except list."""
import argparse
import re


def placements(path):
    cells = {}
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name.replace('\\', '')] = (master, x, y, orient)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    args = parser.parse_args()
    start = placements(args.start)
    final = placements(args.final)
    if not start or not final:
        raise SystemExit('frozen_except: no placed components read')
    changed = []
    for name, (master, x, y, orient) in start.items():
        if master.startswith('sg13g2_fill') or master.startswith('sg13g2_decap'):
            continue
        if name not in final or final[name][1:] != (x, y, orient):
            changed.append(name)
    print('except = [')
    for name in sorted(changed):
        print(f'  "{name}",')
    print(']')


if __name__ == '__main__':
    main()
