#!/usr/bin/env python3
import argparse
import re
import sys

# The abstract blocks every layer up to M7 over the whole outline. On M8 and
# M9 it shows the supply metal as drawn, so that the chip may route and strap
# between the block's straps.
OPEN_LAYERS = ("M8", "M9")


def merge(rects):
    rects = set(rects)
    while True:
        before = len(rects)
        for axis in (0, 1):
            groups = {}
            for rect in rects:
                key = (rect[1], rect[3]) if axis == 0 else (rect[0], rect[2])
                span = (rect[0], rect[2]) if axis == 0 else (rect[1], rect[3])
                groups.setdefault(key, []).append(span)
            rects = set()
            for key, spans in groups.items():
                spans.sort()
                low, high = spans[0]
                for start, end in spans[1:] + [(None, None)]:
                    if start is not None and start <= high:
                        high = max(high, end)
                        continue
                    if axis == 0:
                        rects.add((low, key[0], high, key[1]))
                    else:
                        rects.add((key[0], low, key[1], high))
                    if start is not None:
                        low, high = start, end
        if len(rects) == before:
            break
    # pads inside a strap go
    straps = [r for r in rects if max(r[2] - r[0], r[3] - r[1]) > 10000]
    return sorted(r for r in rects if r in straps or not any(
        o[0] <= r[0] and o[1] <= r[1] and o[2] >= r[2] and o[3] >= r[3] for o in straps))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="LEF with every occupied layer blocked")
    parser.add_argument("--supply", required=True, help="supply shapes on M8 and M9: net layer x0 y0 x1 y1 in DBU")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.abstract).read()
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    if not units:
        sys.exit("abstract_lef: no DATABASE MICRONS in the abstract")
    scale = int(units.group(1))

    shapes = {layer: [] for layer in OPEN_LAYERS}
    for number, line in enumerate(open(args.supply), 1):
        fields = line.split()
        if len(fields) != 6 or fields[1] not in OPEN_LAYERS:
            sys.exit(f"abstract_lef: {args.supply}:{number}: unreadable '{line.strip()}'")
        shapes[fields[1]].append(tuple(int(value) for value in fields[2:]))
    if not shapes["M8"] or not shapes["M9"]:
        sys.exit("abstract_lef: no supply shapes on M8 or M9")

    # pin shapes on the open layers are left out of the obstructions
    pins = {layer: [] for layer in OPEN_LAYERS}
    for block in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        layer = None
        for line in block.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found and layer in pins:
                pins[layer].append(tuple(round(float(value) * scale) for value in found.groups()))

    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obstruction:
        sys.exit("abstract_lef: the abstract has no OBS section")
    lines = []
    layer = None
    for line in obstruction.group(1).splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        if layer not in OPEN_LAYERS:
            lines.append(line)
    for name in OPEN_LAYERS:
        rects = [rect for rect in merge(shapes[name]) if not any(
            pin[0] <= rect[0] and pin[1] <= rect[1] and pin[2] >= rect[2] and pin[3] >= rect[3] for pin in pins[name])]
        if not rects:
            continue
        lines.append(f"    LAYER {name} ;")
        for rect in rects:
            lines.append("     RECT  " + " ".join(f"{value / scale:g}" for value in rect) + " ;")
    text = text[:obstruction.start(1)] + "\n".join(lines) + "\n" + text[obstruction.end(1):]
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
