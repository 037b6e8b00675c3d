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
    parser.add_argument('--toml', help='configuration whose except list is written over')
    parser.add_argument('--extra', action='append', default=[], help='another name to except, such as core')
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
    block = 'except = [\n' + ''.join(f'  "{name}",\n' for name in args.extra + sorted(changed)) + ']\n'
    if not args.toml:
        print(block, end='')
        return
    with open(args.toml) as file:
        text = file.read()
    marker = '# except: written by flow/eco/frozen_except.py'
    start = text.find('\n', text.find(marker)) + 1
    end = text.find('\n]\n', start) + 3
    if text.find(marker) < 0 or not text.startswith('except = [', start) or end < 3:
        raise SystemExit(f'frozen_except: no except list after "{marker}" in {args.toml}')
    with open(args.toml, 'w') as file:
        file.write(text[:start] + block + text[end:])
    print(f'frozen_except: {len(changed)} cells in {args.toml}')


if __name__ == '__main__':
    main()
