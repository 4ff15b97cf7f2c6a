#!/usr/bin/env python3
import argparse
import colorsys
import math
import re
import sys
from pathlib import Path

ROTATED = {"E", "W", "FE", "FW"}
FONT = 'font-family="DejaVu Sans"'
WIDTH = 800


def fail(message):
    sys.exit(f"{Path(sys.argv[0]).stem.replace('_', ' ')}: {message}")


def read_lines(path):
    try:
        with open(path) as text:
            return text.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    masters, sites, layers = {}, {}, {}
    for path in paths:
        block, name, quoted, obstruction = None, None, False, False
        for line in read_lines(path):
            if line.count('"') % 2:
                quoted = not quoted
                continue
            words = line.split()
            if quoted or not words:
                continue
            if block is None and len(words) == 2 and words[0] in ("MACRO", "SITE", "LAYER"):
                block, name = words
                if block == "MACRO":
                    masters[name] = {"size": None, "class": None, "blocked": set()}
                elif block == "LAYER":
                    layers.setdefault(name, {"routing": False, "direction": None, "pitch": None})
            elif words == ["END", str(name)]:
                block, name, obstruction = None, None, False
            elif block == "MACRO":
                master = masters[name]
                if words[0] == "SIZE" and len(words) >= 4:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and master["class"] is None:
                    master["class"] = [word for word in words[1:] if word != ";"]
                elif words[0] == "OBS":
                    obstruction = True
                elif words == ["END"]:
                    obstruction = False
                elif obstruction and words[0] == "LAYER":
                    master["blocked"].add(words[1])
            elif block == "SITE" and words[0] == "SIZE":
                sites[name] = (float(words[1]), float(words[3]))
            elif block == "LAYER":
                layer = layers[name]
                if words[:2] == ["TYPE", "ROUTING"]:
                    layer["routing"] = True
                elif words[0] == "DIRECTION":
                    layer["direction"] = words[1]
                elif words[0] == "PITCH" and layer["pitch"] is None:
                    layer["pitch"] = [float(word) for word in words[1:] if word != ";"]
    for name, master in masters.items():
        if master["size"] is None or master["class"] is None:
            fail(f"the LEF gives no size or class for {name}")
    return masters, sites, {name: layer for name, layer in layers.items() if layer["routing"]}


def read_def(path):
    placement = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    track = re.compile(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);")
    design = {"units": None, "die": None, "rows": [], "components": [], "tracks": {}}
    section, statement, count = None, "", 0
    for number, line in enumerate(read_lines(path), 1):
        text = line.strip()
        if text.startswith("COMPONENTS "):
            section, count = "components", int(text.split()[1])
        elif text == "END COMPONENTS":
            section = None
        elif section == "components":
            statement += " " + text
            if not text.endswith(";"):
                continue
            found = placement.match(statement.strip())
            if not found:
                fail(f"{path} line {number}: cannot read the placement of '{statement.strip()[:80]}'")
            name, master, x, y, orient = found.groups()
            design["components"].append((name, master, int(x), int(y), orient))
            statement = ""
        elif text.startswith("UNITS DISTANCE MICRONS"):
            design["units"] = float(text.split()[3])
        elif text.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", text)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif text.startswith("ROW "):
            words = text.split()
            if len(words) < 13 or words[6] != "DO" or words[8] != "BY":
                fail(f"{path} line {number}: cannot read the row '{text}'")
            design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                   int(words[11]), int(words[12])))
        elif text.startswith("TRACKS "):
            found = track.match(text)
            if not found:
                fail(f"{path} line {number}: cannot read the tracks '{text}'")
            axis, start, steps, step, names = found.groups()
            for layer in names.split():
                lines = design["tracks"].setdefault(layer, {"X": set(), "Y": set()})[axis]
                lines.update(int(start) + i * int(step) for i in range(int(steps)))
    if design["units"] is None or design["die"] is None or not design["rows"]:
        fail(f"{path} has no units, die area or rows")
    if count != len(design["components"]):
        fail(f"{path} declares {count} components but places {len(design['components'])}")
    return design


def core_box(design, sites):
    boxes = []
    for site, x, y, columns, rows, step_x, step_y in design["rows"]:
        if site not in sites:
            fail(f"the LEF has no site {site}")
        width, height = (round(value * design["units"]) for value in sites[site])
        boxes.append((x, y, x + (columns - 1) * step_x + width, y + (rows - 1) * step_y + height))
    return tuple(function(box[i] for box in boxes) for i, function in enumerate((min, min, max, max)))


def placed_boxes(design, masters, units):
    for name, master, x, y, orient in design["components"]:
        if master not in masters:
            fail(f"the LEF has no master {master} for {name}")
        width, height = masters[master]["size"]
        if orient in ROTATED:
            width, height = height, width
        yield name, masters[master], (x / units, y / units, x / units + width, y / units + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def union_area(boxes, window):
    clipped = [(max(b[0], window[0]), max(b[1], window[1]), min(b[2], window[2]), min(b[3], window[3])) for b in boxes]
    clipped = [b for b in clipped if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({x for b in clipped for x in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= left and b[2] >= right)
        top = -math.inf
        for low, high in spans:
            area += max(0.0, high - max(low, top)) * (right - left)
            top = max(top, high)
    return area


def parse_regions(values):
    regions = []
    for name, *corners in values or []:
        try:
            regions.append((name, tuple(float(value) for value in corners)))
        except ValueError:
            fail(f"region {name} has a corner that is not a number: {' '.join(corners)}")
    return regions


# colour scale, blue at 0 through green and yellow to red at 1 and above
def colour(value):
    red, green, blue = colorsys.hsv_to_rgb(max(0.0, 1.0 - value) * 2 / 3, 0.85, 0.95)
    return "#%02x%02x%02x" % (round(red * 255), round(green * 255), round(blue * 255))


def rect(box, fill, extra=""):
    x0, y0, x1, y1 = box
    return f'<rect x="{x0:.1f}" y="{y0:.1f}" width="{x1 - x0:.1f}" height="{y1 - y0:.1f}" fill="{fill}"{extra}/>'


def text(x, y, words, size=13, extra=""):
    words = words.replace("&", "&amp;").replace("<", "&lt;")
    return f'<text x="{x:.1f}" y="{y:.1f}" {FONT} font-size="{size}"{extra}>{words}</text>'


# ImageMagick's own SVG renderer draws no strokes, so outlines are four thin
# filled rectangles, and labels stay level since it turns rotated text the
# other way from other viewers.
def outline(box, fill, thickness=1.5):
    x0, y0, x1, y1 = box
    return [rect((x0, y0, x1, y0 + thickness), fill), rect((x0, y1 - thickness, x1, y1), fill),
            rect((x0, y0, x0 + thickness, y1), fill), rect((x1 - thickness, y0, x1, y1), fill)]


def short_name(name):
    parts = [re.sub(r"^[ug]_", "", part.replace("\\", "")) for part in name.split(".")[:-1]] or [name]
    last = parts[-1]
    if len(parts) > 1 and parts[-2].startswith(last + "["):
        last = parts[-2]
    return re.sub(r"[\[\]]", "", last.split("_")[0]), parts[0].split("_")[0]


# filled grey with white labels, else outlined with labels on a pale patch
def macro_shapes(macros, place, filled=True):
    shapes = []
    for name, box in macros:
        x0, y0, x1, y1 = place(box)
        middle, width = (x0 + x1) / 2, 6.5 * max(len(words) for words in short_name(name)) + 6
        patch = (middle - width / 2, (y0 + y1) / 2 - 12, middle + width / 2, (y0 + y1) / 2 + 16)
        if filled:
            shapes += [rect((x0, y0, x1, y1), "#8c8c8c")] + outline((x0, y0, x1, y1), "#303030", 1)
        else:
            shapes += outline((x0, y0, x1, y1), "black", 2) + [rect(patch, "white", ' fill-opacity="0.8"')]
        for line, words in enumerate(short_name(name)):
            shapes.append(text(middle, (y0 + y1) / 2 + 12 * line, words, 10 - line,
                               f' text-anchor="middle" fill="{"white" if filled else "black"}"'))
    return shapes


def region_shapes(regions, place):
    shapes = []
    for name, box in regions:
        left, upper, _, _ = place(box)
        shapes += outline(place(box), "black", 2.5) + [text(left + 4, upper + 14, name, 12, ' font-weight="bold"')]
    return shapes


def legend(top, label, last="100%+"):
    shapes = [text(10, top + 14, label, 13)]
    for step in range(100):
        shapes.append(rect((150 + step * 5, top + 2, 156 + step * 5, top + 18), colour((step + 0.5) / 100)))
    for tick in range(0, 101, 25):
        shapes.append(rect((150 + tick * 5 - 0.5, top + 18, 150 + tick * 5 + 0.5, top + 23), "black"))
        shapes.append(text(150 + tick * 5, top + 36, last if tick == 100 else f"{tick}%", 12, ' text-anchor="middle"'))
    return shapes


def write_svg(path, height, shapes):
    try:
        with open(path, "w") as out:
            out.write(f'<svg xmlns="http://www.w3.org/2000/svg" '
                      f'xmlns:xlink="http://www.w3.org/1999/xlink" width="{WIDTH}" height="{height:.0f}">\n')
            out.write(rect((0, 0, WIDTH, height), "white") + "\n" + "\n".join(shapes) + "\n</svg>\n")
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bin", type=float, default=5.0, help="bin side in um, rounded to fit the core")
    parser.add_argument("--halo-x", type=float, default=2.16)
    parser.add_argument("--halo-y", type=float, default=1.08)
    parser.add_argument("--region", nargs=5, action="append", metavar=("NAME", "X0", "Y0", "X1", "Y1"))
    parser.add_argument("--svg", required=True)
    args = parser.parse_args()

    regions = parse_regions(args.region)
    masters, sites, _ = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    die = [value / units for value in design["die"]]
    core = [value / units for value in core_box(design, sites)]
    # Taps, decaps and fillers (CORE WELLTAP, CORE SPACER) do not count as cells.
    macros, cells = [], []
    for name, master, box in placed_boxes(design, masters, units):
        if master["class"][0] == "BLOCK":
            macros.append((name, box))
        elif master["class"][0] == "CORE" and master["class"][1:] in ([], ["TIEHIGH"], ["TIELOW"]):
            cells.append(box)
    halos = [(b[0] - args.halo_x, b[1] - args.halo_y, b[2] + args.halo_x, b[3] + args.halo_y) for _, b in macros]
    windows = [(name, (max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3])))
               for name, b in regions + [("core", tuple(core))]]
    for name, window in windows:
        if window[0] >= window[2] or window[1] >= window[3]:
            fail(f"region {name} lies outside the core")

    # bins
    columns = max(1, round((core[2] - core[0]) / args.bin))
    rows = max(1, round((core[3] - core[1]) / args.bin))
    step_x, step_y = (core[2] - core[0]) / columns, (core[3] - core[1]) / rows

    def bin_box(i, j):
        return (core[0] + i * step_x, core[1] + j * step_y, core[0] + (i + 1) * step_x, core[1] + (j + 1) * step_y)

    bins = [[0.0] * columns for _ in range(rows)]
    for box in cells:
        left, right = int((box[0] - core[0]) / step_x), int((box[2] - core[0]) / step_x)
        for j in range(max(0, int((box[1] - core[1]) / step_y)), min(rows, int((box[3] - core[1]) / step_y) + 1)):
            for i in range(max(0, left), min(columns, right + 1)):
                bins[j][i] += overlap(box, bin_box(i, j))

    # picture
    scale, top = (WIDTH - 20) / (die[2] - die[0]), 34
    height = top + (die[3] - die[1]) * scale + 60

    def place(box):
        return (10 + (box[0] - die[0]) * scale, top + (die[3] - box[3]) * scale,
                10 + (box[2] - die[0]) * scale, top + (die[3] - box[1]) * scale)

    shapes = [text(10, 22, f"placement density: {Path(args.def_file).name}, {len(cells)} cells, "
                           f"bins {step_x:.2f} x {step_y:.2f} um", 15), rect(place(die), "#f2f2f2")]
    over, densest = 0, 0.0
    for j in range(rows):
        for i in range(columns):
            free = step_x * step_y - union_area(halos, bin_box(i, j))
            if free > 0.02 * step_x * step_y:
                density = bins[j][i] / free
                over += density > 1.0
                densest = max(densest, density)
                shapes.append(rect(place(bin_box(i, j)), colour(density)))
    shapes += [rect(place(halo), "#707070", ' fill-opacity="0.35"') for halo in halos]
    shapes += macro_shapes(macros, place)
    shapes += outline(place(core), "black") + region_shapes(regions, place)
    shapes += legend(height - 50, "cells / free row area")
    write_svg(args.svg, height, shapes)

    # regions
    print(f"density map: {args.def_file}, {len(cells)} cells, {len(macros)} macros, "
          f"halo {args.halo_x} x {args.halo_y} um")
    print(f"{'region':<14}{'cells um2':>12}{'free um2':>12}{'density':>10}")
    for name, window in windows:
        area = sum(overlap(cell, window) for cell in cells)
        free = (window[2] - window[0]) * (window[3] - window[1]) - union_area(halos, window)
        density = f"{100 * area / free:9.1f}%" if free > 0 else "  no room"
        print(f"{name:<14}{area:12.1f}{free:12.1f}{density:>10}")
    print(f"bins over 100%: {over} of {rows * columns}, densest {100 * densest:.1f}%")


if __name__ == "__main__":
    main()
