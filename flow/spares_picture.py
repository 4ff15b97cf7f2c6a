#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SCALE = 4.0
SMALLEST = 2.5


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    die = None
    components = []
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("-"):
                found = pattern.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components.append((name, master, float(x), float(y), orient))
    if units is None or die is None or not components:
        sys.exit(f"spares picture: {path} has no units, die area or placed components")
    return units, [value / units for value in die], [(n, m, x / units, y / units, o) for n, m, x, y, o in components]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--svg", required=True)
    parser.add_argument("--used", help="list of the spares a change has taken, drawn in blue")
    args = parser.parse_args()

    used = set()
    if args.used:
        rows = [line.split("\t") for line in open(args.used).read().splitlines() if line and not line.startswith("#")]
        if not rows or rows[-1][0] != "end" or int(rows[-1][1]) != len(rows) - 1:
            sys.exit(f"spares picture: {args.used} is not a complete list of used spares")
        used = {row[1] for row in rows[:-1]}

    sizes = read_sizes(args.lef)
    units, die, components = read_def(args.def_file)
    width = (die[2] - die[0]) * SCALE
    height = (die[3] - die[1]) * SCALE

    def box(x0, y0, x1, y1):
        return (x0 * SCALE, height - y1 * SCALE, (x1 - x0) * SCALE, (y1 - y0) * SCALE)

    macros = []
    groups = defaultdict(list)
    taken = []
    cells = 0
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"spares picture: no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("fake"):
            macros.append((x, y, x + w, y + h))
        elif name.startswith("spare_"):
            group = name.split("_")[1]
            groups[group].append((x, y, x + w, y + h))
            cells += 1
            if name in used:
                taken.append(((x + w / 2), (y + h / 2)))

    shapes = [f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="#f4f4f4" stroke="black"/>']
    for x0, y0, x1, y1 in macros:
        left, top, w, h = box(x0, y0, x1, y1)
        shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{w:.1f}" height="{h:.1f}" fill="#b8c8a0"/>')
    for group, boxes in sorted(groups.items()):
        x0 = min(b[0] for b in boxes)
        y0 = min(b[1] for b in boxes)
        x1 = max(b[2] for b in boxes)
        y1 = max(b[3] for b in boxes)
        grow_x = max(0.0, SMALLEST - (x1 - x0)) / 2
        grow_y = max(0.0, SMALLEST - (y1 - y0)) / 2
        left, top, w, h = box(x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y)
        shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{w:.1f}" height="{h:.1f}" fill="#d01010"/>')
    for x, y in taken:
        left, top, _, _ = box(x, y, x, y)
        shapes.append(f'<circle cx="{left:.1f}" cy="{top:.1f}" r="{SMALLEST * SCALE / 2:.1f}" fill="#1040d0" '
                      f'stroke="white" stroke-width="1"/>')
    if len(taken) != len(used):
        sys.exit(f"spares picture: {len(used) - len(taken)} used spares are not in the layout")
    with open(args.svg, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        out.write("\n".join(shapes))
        out.write("\n</svg>\n")
    print(f"spares picture: {len(groups)} groups, {cells} cells, {len(taken)} used, {len(macros)} memories")


if __name__ == "__main__":
    main()
