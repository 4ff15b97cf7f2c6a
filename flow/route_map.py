#!/usr/bin/env python3
import argparse
import base64
import bisect
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from density_map import (WIDTH, colour, fail, legend, macro_shapes, outline, parse_regions,  # noqa: E402
                         placed_boxes, read_def, read_lef, read_lines, rect, region_shapes, text, write_svg)

OVER = "#a0007a"
BACKGROUND = "#f2f2f2"


# A gcell map has too many gcells for rectangles to stay quick to convert, so it
# goes in as an image, one pixel a picture pixel.
def png_image(left, upper, lines):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    width, height = len(lines[0]) // 3, len(lines)
    data = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(b"".join(b"\0" + line for line in lines))) + chunk(b"IEND", b""))
    return (f'<image x="{left:.0f}" y="{upper:.0f}" width="{width}" height="{height}" preserveAspectRatio="none" '
            f'xlink:href="data:image/png;base64,{base64.b64encode(data).decode()}"/>')


def read_guides(path, known):
    nets, name, shapes = [], None, None
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if shapes is None and len(words) == 1 and words[0] not in "()":
            name = words[0]
        elif shapes is None and words == ["("] and name:
            shapes = []
        elif shapes is not None and words == [")"]:
            nets.append((name, shapes))
            name, shapes = None, None
        elif shapes is not None and len(words) == 5:
            try:
                shapes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
            except ValueError:
                fail(f"{path} line {number}: cannot read '{line.strip()[:80]}'")
            if words[4] not in known:
                fail(f"{path} line {number}: no routing layer {words[4]} in the tech LEF")
        elif words:
            fail(f"{path} line {number}: cannot read '{line.strip()[:80]}'")
    if shapes is not None or not nets:
        fail(f"{path} holds no guides or ends inside one")
    return nets


def read_overflow(path):
    centres, entries = [], 0
    number = re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)")
    for index, line in enumerate(read_lines(path), 1):
        text = line.strip()
        found = number.match(text)
        if found:
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
        elif text.startswith("violation type:"):
            entries += 1
        elif text and not text.startswith(("srcs:", "comment:")):
            fail(f"{path} line {index}: cannot read '{text[:80]}'")
    if entries != len(centres):
        fail(f"{path} has {entries} entries but {len(centres)} boxes")
    return centres


def layer_range(text, order):
    if "-" in text:
        first, last = text.split("-")
        if first not in order or last not in order:
            fail(f"layers {text} are not routing layers of the tech LEF")
        return order[order.index(first):order.index(last) + 1]
    return text.split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the tech LEF and the macros' LEFs")
    parser.add_argument("--layers", default="M2-M7")
    parser.add_argument("--adjustment", type=float, default=0.25)
    parser.add_argument("--gcell", type=float, help="gcell side in um, else the guides' most common side")
    parser.add_argument("--overflow", help="the router's list of overflowed gcell edges")
    parser.add_argument("--budget", action="append", default=[],
                        help="a region in which no gcell may take more than its capacity on any layer")
    parser.add_argument("--region", nargs=5, action="append", metavar=("NAME", "X0", "Y0", "X1", "Y1"))
    parser.add_argument("--svg", required=True)
    args = parser.parse_args()

    regions = parse_regions(args.region)
    unknown = set(args.budget) - {name for name, _ in regions}
    if unknown:
        fail(f"budget for {', '.join(sorted(unknown))}, which is no region")
    masters, _, routing = read_lef(args.lef)
    layers = layer_range(args.layers, list(routing))
    design = read_def(args.def_file)
    units = design["units"]
    nets = read_guides(args.guides, routing)
    centres = read_overflow(args.overflow) if args.overflow else None
    x_low, y_low, x_high, y_high = design["die"]

    # gcell grid
    sides = Counter(side for _, shapes in nets for x0, y0, x1, y1, _ in shapes for side in (x1 - x0, y1 - y0))
    step = round(args.gcell * units) if args.gcell else sides.most_common(1)[0][0]
    columns, rows = max(1, (x_high - x_low) // step), max(1, (y_high - y_low) // step)
    xs = [x_low + i * step for i in range(columns)] + [x_high]
    ys = [y_low + j * step for j in range(rows)] + [y_high]

    # The last gcell of a row or column also takes the die's remainder.
    def on_grid(value, low, high):
        return (value - low) % step == 0 or value == high

    def column(x):
        return min(columns - 1, max(0, (x - x_low) // step))

    def row(y):
        return min(rows - 1, max(0, (y - y_low) // step))

    # regions, by gcell centre
    die_um = [value / units for value in design["die"]]
    selections = []
    for name, box in regions + [("die", tuple(die_um))]:
        picked = [j * columns + i for j in range(rows) if box[1] <= (ys[j] + ys[j + 1]) / 2 / units < box[3]
                  for i in range(columns) if box[0] <= (xs[i] + xs[i + 1]) / 2 / units < box[2]]
        if not picked:
            fail(f"region {name} holds no gcell centre")
        selections.append((name, box, picked))

    # demand, one count a net on each gcell edge that its guides cross along
    # the layer's direction, kept on the gcell west or south of the edge;
    # a guide of one gcell, for a via or a pin, crosses none
    demand = {layer: [0] * (columns * rows) for layer in layers}
    for name, shapes in nets:
        covered = {}
        for x0, y0, x1, y1, layer in shapes:
            if not (on_grid(x0, x_low, x_high) and on_grid(x1, x_low, x_high)
                    and on_grid(y0, y_low, y_high) and on_grid(y1, y_low, y_high)):
                fail(f"a guide of {name}, ({x0} {y0}) ({x1} {y1}), is off the {step / units:.3f} um gcell grid")
            if layer in demand:
                cells = covered.setdefault(layer, set())
                horizontal = routing[layer]["direction"] == "HORIZONTAL"
                last_column = column(x1 - 1) - (1 if horizontal else 0)
                last_row = row(y1 - 1) - (0 if horizontal else 1)
                for j in range(row(y0), last_row + 1):
                    cells.update(range(j * columns + column(x0), j * columns + last_column + 1))
        for layer, cells in covered.items():
            for index in cells:
                demand[layer][index] += 1

    # capacity
    # A track under a macro that blocks the layer is lost in proportion to how
    # much of the gcell the macro covers, so the gcells along a macro's edge keep part.
    macros = [(name, box, master["blocked"]) for name, master, box in placed_boxes(design, masters, units)
              if master["class"][0] == "BLOCK"]
    blocks = [(blocked, [round(value * units) for value in box]) for _, box, blocked in macros]
    capacity, pitches = {}, {}
    for layer in layers:
        horizontal = routing[layer]["direction"] == "HORIZONTAL"
        tracks = sorted(design["tracks"].get(layer, {}).get("Y" if horizontal else "X", ()))
        if not tracks or not routing[layer]["pitch"]:
            fail(f"{layer} has no tracks in {args.def_file} or no pitch in the tech LEF")
        pitches[layer] = routing[layer]["pitch"][-1 if horizontal else 0]
        across, along = (ys, xs) if horizontal else (xs, ys)

        def count(low, high):
            return max(0, bisect.bisect_left(tracks, high) - bisect.bisect_left(tracks, low))

        free = [[float(count(across[k], across[k + 1]))] * (len(along) - 1) for k in range(len(across) - 1)]
        for blocked, box in blocks:
            if layer not in blocked:
                continue
            low, high, start, end = (box[1], box[3], box[0], box[2]) if horizontal else (box[0], box[2], box[1], box[3])
            spans = [range(bisect.bisect_right(lines, first) - 1, min(len(lines) - 1, bisect.bisect_left(lines, last)))
                     for lines, first, last in ((across, low, high), (along, start, end))]
            for k in spans[0]:
                lost = count(max(low, across[k]), min(high, across[k + 1]))
                for m in spans[1]:
                    cover = min(end, along[m + 1]) - max(start, along[m])
                    free[k][m] -= lost * max(0, cover) / (along[m + 1] - along[m])
        grid = free if horizontal else [list(line) for line in zip(*free)]
        capacity[layer] = [max(0.0, value) * (1 - args.adjustment) for line in grid for value in line]

    # use per gcell
    def ratio(layer, index):
        used, room = demand[layer][index], capacity[layer][index]
        return used / room if room > 1e-6 else (float("inf") if used else None)

    def worst(index, names):
        values = [value for value in (ratio(layer, index) for layer in names) if value is not None]
        return max(values) if values else None

    # picture
    palette = [bytes.fromhex(colour(level / 40)[1:]) for level in range(41)]
    aspect = (y_high - y_low) / (x_high - x_low)
    panel = round((WIDTH - 40) / 3)
    top, main_width = 34, WIDTH - 20
    main_bottom = top + round(main_width * aspect)
    height = main_bottom + 60 + 2 * (round(panel * aspect) + 26)

    def placer(left, upper, factor):
        return lambda box: (left + (box[0] - die_um[0]) * factor, upper + (die_um[3] - box[3]) * factor,
                            left + (box[2] - die_um[0]) * factor, upper + (die_um[3] - box[1]) * factor)

    def paint(left, upper, width, names):
        fills = []
        for index in range(columns * rows):
            value = worst(index, names)
            fills.append(bytes.fromhex((BACKGROUND if value is None else OVER)[1:]) if value is None or value > 1
                         else palette[round(value * 40)])
        factor = (x_high - x_low) / width
        picked = [column(x_low + (px + 0.5) * factor) for px in range(width)]
        lines = [b"".join(fills[int(row(y_high - (py + 0.5) * factor)) * columns + int(i)] for i in picked)
                 for py in range(round(width * aspect))]
        return png_image(left, upper, lines)

    shapes = [text(10, 22, f"routing use, worst of {' '.join(layers)}: {Path(args.guides).name}, "
                           f"gcell {step / units:.2f} um, capacity {100 * (1 - args.adjustment):.0f}% of tracks", 15)]
    place = placer(10, top, main_width / (die_um[2] - die_um[0]))
    shapes += [paint(10, top, main_width, layers)] + macro_shapes([macro[:2] for macro in macros], place, filled=False)
    shapes += region_shapes(regions, place) + legend(main_bottom + 10, "demand / capacity", "100%")
    shapes += [rect((670, main_bottom + 12, 686, main_bottom + 28), OVER), text(692, main_bottom + 25, "over", 12)]
    for n, layer in enumerate(layers[:6]):
        left = 10 + (n % 3) * (panel + 10)
        upper = main_bottom + 80 + (n // 3) * (round(panel * aspect) + 26)
        place = placer(left, upper, panel / (die_um[2] - die_um[0]))
        shapes += [text(left, upper - 5, f"{layer}, {routing[layer]['direction'].lower()}", 12)]
        shapes.append(paint(left, upper, panel, [layer]))
        for _, box, blocked in macros:
            shapes += [rect(place(box), "#8c8c8c")] if layer in blocked else outline(place(box), "black", 1)
    write_svg(args.svg, height, shapes)

    # tables
    print(f"route map: {args.guides}, {len(nets)} nets, gcell {step / units:.3f} um, {columns} x {rows} gcells, "
          f"capacity {1 - args.adjustment:.2f} of the tracks")
    for layer in layers:
        average = sum(capacity[layer]) / (1 - args.adjustment) / (columns * rows)
        print(f"  {layer} {routing[layer]['direction'].lower():<10} pitch {pitches[layer]:.3f} um, "
              f"{average:.1f} tracks a gcell clear of macros on average")
    if centres == []:
        print(f"  {args.overflow} lists no overflowed edges")
    over_budget = []
    for name, box, picked in selections:
        line = f"\n{name} ({' '.join(f'{value:g}' for value in box)}): {len(picked)} gcells"
        if centres is not None:
            inside = sum(box[0] <= x < box[2] and box[1] <= y < box[3] for x, y in centres)
            line += f", {inside} of the {len(centres)} overflowed edges in {Path(args.overflow).name}"
        print(line)
        print(f"  {'layer':<6}{'demand':>9}{'capacity':>11}{'use':>8}{'over':>7}")
        for layer in layers:
            used = sum(demand[layer][index] for index in picked)
            room = sum(capacity[layer][index] for index in picked)
            over = sum(demand[layer][index] > capacity[layer][index] for index in picked)
            use = f"{100 * used / room:7.1f}%" if room > 0 else "    n/a"
            print(f"  {layer:<6}{used:9d}{room:11.0f}{use:>8}{over:7d}")
            if name in args.budget and over:
                over_budget.append(f"{name} has {over} gcells over capacity on {layer}")

    for message in over_budget:
        print(f"FAIL {message}")
    if args.budget:
        print(f"route map: budget of {', '.join(args.budget)} {'failed' if over_budget else 'met'}")
    if over_budget:
        sys.exit(1)


if __name__ == "__main__":
    main()
