#!/usr/bin/env python3
"""Compare two GDS streams of the block layer by layer.

Every layer of either stream is XORed as a hierarchical region, and its
labels are compared as well. The check fails when a front-end layer differs,
or when a stream holds a layer that the kit's layer files do not name.
"""
import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db


def fail(message):
    sys.exit(f"masks: {message}\nmasks: failed")


def read_layer_names(lyt):
    try:
        technology = Path(lyt).read_text()
        properties = (Path(lyt).parent / re.search(r"<layer-properties_file>(.*?)<", technology).group(1)).read_text()
    except (OSError, AttributeError) as error:
        fail(f"can't read the layer files of {lyt}: {error}")
    mapped = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", technology, re.S)
    if not mapped:
        fail(f"{lyt} has no LEF/DEF layer map")
    lef_names = {name: (int(layer), int(datatype))
                 for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapped.group(1))}
    names = {}
    for text, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)@1</source>", properties):
        names[(int(layer), int(datatype))] = re.sub(r"^\d+\s*/\s*\d+\s*", "", text).strip()
    for name, key in lef_names.items():
        names.setdefault(key, name)
    return lef_names, names


def read_stack(tech_lef):
    try:
        text = Path(tech_lef).read_text()
    except OSError as error:
        fail(f"can't read {tech_lef}: {error.strerror}")
    layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M)
    routing = [index for index, (_, kind) in enumerate(layers) if kind == "ROUTING"]
    if not routing:
        fail(f"{tech_lef} has no routing layer")
    return layers, routing[0]


# Every datatype of a layer number takes the class of that number: metal
# stack, front end or marker.
def classify(lef_names, layers, first_routing):
    lef = {name.upper(): index for index, (name, _) in enumerate(layers)}
    metal = {}
    front = set()
    markers = set()
    for name, (layer, _) in lef_names.items():
        base = re.sub(r"\.(PIN|LABEL)$", "", name).upper()
        if base not in lef:
            markers.add(layer)
        elif lef[base] >= first_routing and layers[lef[base]][1] in ("ROUTING", "CUT"):
            metal[layer] = (lef[base], layers[lef[base]][0])
        else:
            front.add(layer)
    return metal, front, markers


def short_name(names, layer):
    found = sorted((datatype, name) for (number, datatype), name in names.items() if number == layer)
    return re.sub(r" (drawing|pin)$", "", found[0][1]) if found else "-"


def read_stream(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"can't read {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        fail(f"{path} has no cell {top}")
    return layout, cell


def texts(layout, cell, index):
    if index is None:
        return Counter()
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    found = Counter()
    for item in shapes.each():
        text = item.shape().text.transformed(item.trans())
        found[(text.string, text.x, text.y)] += 1
    return found


def add_shape(args):
    layout, cell = read_stream(args.base, args.top)
    layer, datatype = (int(value) for value in args.add[0].split("/"))
    box = db.DBox(*(float(value) for value in args.add[1:]))
    cell.shapes(layout.layer(layer, datatype)).insert(box)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.write, options)
    print(f"masks: wrote {args.write}, {args.base} with {box} um added on {layer}/{datatype}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed", nargs="?")
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    parser.add_argument("--goal", default="M4", help="highest metal that the change may alter")
    parser.add_argument("--add", nargs=5, metavar=("LAYER/DATATYPE", "X0", "Y0", "X1", "Y1"),
                        help="write a copy of BASE with one rectangle added, in um")
    parser.add_argument("--write", help="the copy that --add writes")
    args = parser.parse_args()

    if args.add:
        if not args.write:
            fail("--add needs --write")
        add_shape(args)
        return
    if not args.changed or not args.report:
        fail("two streams and --report are needed")

    start = time.time()
    lef_names, names = read_layer_names(args.lyt)
    layers, first_routing = read_stack(args.tech_lef)
    metal, front, markers = classify(lef_names, layers, first_routing)
    goal = next((index for index, (name, _) in enumerate(layers) if name == args.goal), None)
    if goal is None:
        fail(f"the tech LEF has no layer {args.goal}")
    base, base_top = read_stream(args.base, args.top)
    changed, changed_top = read_stream(args.changed, args.top)
    if base.dbu != changed.dbu:
        fail(f"the streams have database units of {base.dbu} and {changed.dbu} um")

    numbers = {layer for layer, _ in names}
    keys = sorted({(info.layer, info.datatype) for layout in (base, changed)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for layer, datatype in keys:
        indexes = [layout.find_layer(layer, datatype) for layout in (base, changed)]
        regions = [db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()
                   for top, index in zip((base_top, changed_top), indexes)]
        xor = regions[0] ^ regions[1]
        area = xor.area() * base.dbu ** 2
        polygons = xor.count()
        labels = texts(base, base_top, indexes[0])
        labels.subtract(texts(changed, changed_top, indexes[1]))
        moved = sum(abs(count) for count in labels.values())
        if layer in metal:
            kind = "metal"
        elif layer in markers:
            kind = "marker"
        elif layer in front or layer in numbers:
            kind = "front end"
        else:
            kind = "unknown"
        rows.append((layer, datatype, names.get((layer, datatype), "-"), kind, area, polygons, moved))
    store = None
    elapsed = time.time() - start

    # report
    lines = [f"masks: {args.base} against {args.changed}, cell {args.top}, {args.threads} threads"]
    first = layers[first_routing][0]
    front_layers = sorted(numbers - set(metal) - markers)
    lines.append(f"front end, the layers of the kit's layer files below {first} (the first routing layer of the "
                 f"tech LEF), which a metal-only change must leave alone:")
    lines.append("  " + ", ".join(f"{layer} {short_name(names, layer)}" for layer in front_layers))
    lines.append("markers, no masks: " + ", ".join(f"{layer} {short_name(names, layer)}" for layer in sorted(markers)))
    lines.append("")
    lines.append(f"{'layer':8} {'name':18} {'class':9} {'xor um2':>12} {'polygons':>9} {'labels':>7}  result")
    for layer, datatype, name, kind, area, polygons, moved in rows:
        differs = area > 0 or polygons > 0 or moved > 0
        lines.append(f"{f'{layer}/{datatype}':8} {name:18} {kind:9} {area:12.4f} {polygons:9d} {moved:7d}  "
                     f"{'differs' if differs else 'same'}")
    differ = [row for row in rows if row[4] > 0 or row[5] > 0 or row[6] > 0]
    lines.append("")
    lines.append("differ: " + (", ".join(f"{row[0]}/{row[1]} {row[2]}" for row in differ) or "none"))
    lines.append("same: " + (", ".join(f"{row[0]}/{row[1]}" for row in rows if row not in differ) or "none"))

    faults = []
    for layer, datatype, name, kind, *_ in differ:
        if kind == "front end":
            faults.append(f"FAIL front-end layer {layer}/{datatype} ({name}) differs")
    for layer, datatype, name, kind, *_ in rows:
        if kind == "unknown":
            faults.append(f"FAIL layer {layer}/{datatype} is not named by the kit's layer files")
    stack = sorted((metal[row[0]] for row in differ if row[3] == "metal"), reverse=True)
    if stack:
        index, name = stack[0]
        above = "none" if index <= goal else ", ".join(sorted({name for index, name in stack if index > goal}))
        lines.append(f"highest metal or via layer that differs: {name}; layers above {args.goal} that differ: {above}")
        for index, name in sorted(set(stack)):
            if index > goal:
                faults.append(f"FAIL {name} differs, above {args.goal}")
    else:
        lines.append(f"highest metal or via layer that differs: none; layers above {args.goal} that differ: none")
    lines.extend(faults)
    lines.append(f"masks: {len(differ)} of {len(rows)} layers differ, {len(faults)} faults, {elapsed:.0f} s")
    lines.append("masks: failed" if faults else "masks: passed")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
