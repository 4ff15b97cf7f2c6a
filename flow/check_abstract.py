#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal
from fractions import Fraction
from pathlib import Path

import klayout.db as db

BLOCKED_LAYERS = tuple(f"M{number}" for number in range(1, 8))
OPEN_LAYERS = ("M8", "M9")
METALS = BLOCKED_LAYERS + OPEN_LAYERS
# the supply straps, drawn as exactly the supply pins
STRAP_LAYER = "M9"
EXAMPLES = 5


class LefError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, item, what):
        self.failures += 1
        print(f"FAIL {item}: {what}", flush=True)

    def note(self, text):
        print(text, flush=True)


def microns(value, scale):
    text = format(Decimal(value) / Decimal(scale), "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def show_box(box, scale):
    return "(" + " ".join(microns(value, scale) for value in (box.left, box.bottom, box.right, box.top)) + ")"


# lef

def tokens(path):
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            yield number, word


class LefReader:
    def __init__(self, path):
        self.path = path
        self.stream = list(tokens(path))
        self.index = 0

    def peek(self):
        return self.stream[self.index][1] if self.index < len(self.stream) else None

    def take(self):
        if self.index >= len(self.stream):
            raise LefError(f"{self.path}: ends inside a statement")
        self.index += 1
        return self.stream[self.index - 1]

    def line(self):
        return self.stream[min(self.index, len(self.stream) - 1)][0]

    def statement(self):
        words = []
        while True:
            _, word = self.take()
            if word == ";":
                return words
            words.append(word)

    def expect(self, word):
        number, found = self.take()
        if found != word:
            raise LefError(f"{self.path}:{number}: expected '{word}', found '{found}'")

    def unparsed(self, words):
        raise LefError(f"{self.path}:{self.line()}: unparsed statement '{' '.join(words)}'")


def number(text, reader):
    try:
        return Fraction(text)
    except ValueError:
        raise LefError(f"{reader.path}:{reader.line()}: '{text}' is not a number") from None


def read_geometry(reader, owner):
    shapes = []
    layer = None
    while True:
        if reader.peek() == "END":
            reader.take()
            return shapes
        words = reader.statement()
        if words and words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words and words[0] == "RECT" and len(words) == 5:
            if layer is None:
                raise LefError(f"{reader.path}:{reader.line()}: RECT in {owner} before any LAYER")
            shapes.append((layer, tuple(number(value, reader) for value in words[1:]), reader.line()))
        else:
            reader.unparsed(words)


def read_lef(path):
    reader = LefReader(path)
    lef = {"units": None, "macros": {}, "ended": False}
    while reader.peek() is not None:
        line, word = reader.take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            reader.statement()
        elif word == "UNITS":
            words = reader.statement()
            if words[:2] != ["DATABASE", "MICRONS"] or len(words) != 3:
                reader.unparsed(["UNITS"] + words)
            lef["units"] = int(words[2])
            reader.expect("END")
            reader.expect("UNITS")
        elif word == "MACRO":
            _, name = reader.take()
            lef["macros"][name] = read_macro(reader, name)
        elif word == "END" and reader.peek() == "LIBRARY":
            reader.take()
            lef["ended"] = True
            if reader.peek() is not None:
                raise LefError(f"{path}:{reader.line()}: text after END LIBRARY")
        else:
            raise LefError(f"{path}:{line}: unparsed statement starting '{word}'")
    if not lef["ended"]:
        raise LefError(f"{path}: no END LIBRARY")
    return lef


def read_macro(reader, name):
    macro = {"foreign": None, "origin": None, "size": None, "pins": {}, "obstructions": []}
    while True:
        if reader.peek() == "END":
            reader.take()
            _, closing = reader.take()
            if closing != name:
                raise LefError(f"{reader.path}:{reader.line()}: END {closing} closes MACRO {name}")
            return macro
        if reader.peek() == "PIN":
            reader.take()
            _, pin = reader.take()
            if pin in macro["pins"]:
                raise LefError(f"{reader.path}:{reader.line()}: pin {pin} given twice")
            macro["pins"][pin] = read_pin(reader, pin)
            continue
        if reader.peek() == "OBS":
            reader.take()
            macro["obstructions"] += read_geometry(reader, "OBS")
            continue
        words = reader.statement()
        if words[:1] == ["CLASS"] or words[:1] == ["SYMMETRY"] or words[:1] == ["SITE"]:
            continue
        if words[:1] == ["FOREIGN"] and len(words) in (2, 4):
            macro["foreign"] = (words[1], tuple(number(value, reader) for value in words[2:]))
        elif words[:1] == ["ORIGIN"] and len(words) == 3:
            macro["origin"] = tuple(number(value, reader) for value in words[1:])
        elif words[:1] == ["SIZE"] and len(words) == 4 and words[2] == "BY":
            macro["size"] = (number(words[1], reader), number(words[3], reader))
        else:
            reader.unparsed(words)


def read_pin(reader, name):
    pin = {"use": "SIGNAL", "direction": None, "shapes": []}
    while True:
        if reader.peek() == "END":
            reader.take()
            _, closing = reader.take()
            if closing != name:
                raise LefError(f"{reader.path}:{reader.line()}: END {closing} closes PIN {name}")
            return pin
        if reader.peek() == "PORT":
            reader.take()
            pin["shapes"] += read_geometry(reader, f"pin {name}")
            continue
        words = reader.statement()
        if words[:1] == ["USE"] and len(words) == 2:
            pin["use"] = words[1]
        elif words[:1] == ["DIRECTION"] and len(words) == 2:
            pin["direction"] = words[1]
        elif words[:1] == ["SHAPE"] and len(words) == 2:
            continue
        else:
            reader.unparsed(words)


# layout

def read_layer_map(path):
    # the map that the layout stream was written with
    text = Path(path).read_text()
    found = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not found:
        raise LefError(f"{path}: no LEF/DEF layer map")
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", found.group(1))}


_regions = {}


def flat_region(layout, cell, layer):
    # a layer number alone takes every datatype of it
    if layer not in _regions:
        region = db.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if layer in (info.layer, (info.layer, info.datatype)):
                region.insert(db.Region(cell.begin_shapes_rec(index)))
        _regions[layer] = region
    return _regions[layer]


def region_of(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box)
    return region


def top_shapes(layout, cell, layer):
    index = layout.find_layer(*layer)
    return [] if index is None else list(cell.shapes(index).each())


def shape_box(shape):
    polygon = shape.polygon
    return polygon.bbox() if polygon is not None and polygon.is_box() else None


def net_of(shape):
    return shape.property(1) if shape.prop_id else None


def to_dbu(value, scale, item, report):
    scaled = value * scale
    if scaled.denominator != 1:
        report.fail(item, f"{float(value)} um is off the layout's {Fraction(1, scale)} um grid")
        return None
    return int(scaled)


# checks

def check_outline(macro, layout, top, layer_map, scale, report):
    if macro["size"] is None:
        report.fail("outline", "the LEF macro has no SIZE")
        return None
    for item, offset in (("ORIGIN", macro["origin"]), ("FOREIGN", macro["foreign"] and macro["foreign"][1])):
        if offset and any(offset):
            report.fail("outline", f"the LEF {item} is {' '.join(str(float(v)) for v in offset)}, not 0 0")
    width, height = (to_dbu(value, scale, "outline", report) for value in macro["size"])
    if width is None or height is None:
        return None
    outline = db.Box(0, 0, width, height)

    marks = [shape for shape in top_shapes(layout, top, layer_map["DIEAREA"]) if not shape.is_text()]
    boxes = [shape_box(shape) for shape in marks]
    if len(boxes) != 1 or boxes[0] is None:
        report.fail("outline", f"the GDS has {len(marks)} die area shapes on {layer_map['DIEAREA']}, not one box")
    elif boxes[0] != outline:
        report.fail("outline", f"LEF SIZE {show_box(outline, scale)} but the GDS die area is {show_box(boxes[0], scale)}")
    extent = top.bbox()
    if not outline.contains(extent.p1) or not outline.contains(extent.p2):
        report.fail("outline", f"the GDS extends to {show_box(extent, scale)}, outside {show_box(outline, scale)}")
    report.note(f"outline: LEF {microns(width, scale)} x {microns(height, scale)} um, GDS die area "
                f"{show_box(boxes[0], scale) if len(boxes) == 1 and boxes[0] else 'missing'}, "
                f"GDS extent {show_box(extent, scale)}")
    return outline


def lef_rects(shapes, owner, units, scale, report):
    rects = []
    for layer, values, line in shapes:
        if any((value * units).denominator != 1 for value in values):
            report.fail(owner, f"line {line} is off the LEF's 1/{units} um grid")
        corners = [to_dbu(value, scale, owner, report) for value in values]
        if None in corners:
            continue
        box = db.Box(*corners)
        if box.width() == 0 or box.height() == 0:
            report.fail(owner, f"empty RECT on {layer} at line {line}")
            continue
        if layer not in METALS:
            if owner != "obstruction":
                report.fail(owner, f"LEF layer {layer} is not a routing layer of the map")
            continue
        rects.append((layer, box))
    return rects


def check_pins(macro, layout, top, layer_map, units, scale, report):
    pins = {}
    for name, pin in macro["pins"].items():
        pins[name] = lef_rects(pin["shapes"], f"pin {name}", units, scale, report)
        if not pins[name]:
            report.fail(f"pin {name}", "has no LEF shape")
    by_rect = {}
    for name, rects in pins.items():
        for layer, box in rects:
            if (layer, box) in by_rect:
                report.fail(f"pin {name}", f"{layer} {show_box(box, scale)} is also a shape of pin {by_rect[(layer, box)]}")
            by_rect[(layer, box)] = name

    gds_pins = {}
    labels = {}
    for layer in METALS:
        for shape in top_shapes(layout, top, layer_map[f"{layer}.PIN"]):
            if shape.is_text():
                continue
            box = shape_box(shape)
            if box is None:
                report.fail(f"pin {net_of(shape)}", f"GDS pin shape on {layer} is not a rectangle: {shape}")
                continue
            gds_pins[(layer, box)] = net_of(shape)
        labels[layer] = [(shape.text_string, shape.text_pos) for shape in
                         top_shapes(layout, top, layer_map[f"{layer}.LABEL"]) if shape.is_text()]
    if not gds_pins:
        report.fail("pins", "the GDS has no pin shapes")
    if not by_rect:
        report.fail("pins", "the LEF has no pin shapes")

    # every LEF pin shape is a GDS pin shape with its own label
    for name, rects in pins.items():
        labelled = False
        for layer, box in rects:
            if (layer, box) not in gds_pins:
                report.fail(f"pin {name}", f"LEF {layer} {show_box(box, scale)} has no equal GDS pin shape")
            elif gds_pins[(layer, box)] not in (None, name):
                report.fail(f"pin {name}", f"the GDS pin shape at {layer} {show_box(box, scale)} is of net "
                            f"{gds_pins[(layer, box)]}")
            for text, point in labels[layer]:
                if box.contains(point):
                    if text == name:
                        labelled = True
                    else:
                        report.fail(f"pin {name}", f"GDS label {text} lies on LEF {layer} {show_box(box, scale)}")
        if rects and not labelled:
            report.fail(f"pin {name}", "no GDS label of its name lies on any of its LEF shapes")

    # every GDS pin shape and label is in the LEF
    for (layer, box), net in gds_pins.items():
        if (layer, box) not in by_rect:
            inside = [text for text, point in labels[layer] if box.contains(point)]
            owner = net or (inside[0] if inside else "unnamed")
            report.fail(f"pin {owner}", f"GDS pin shape {layer} {show_box(box, scale)} is not in the LEF")
    label_count = 0
    for layer in METALS:
        for text, point in labels[layer]:
            label_count += 1
            if not any(pin_layer == layer and box.contains(point) for pin_layer, box in pins.get(text, [])):
                report.fail(f"pin {text}", f"GDS label at {layer} ({microns(point.x, scale)} "
                            f"{microns(point.y, scale)}) is not on a LEF shape of pin {text}")

    # the pins are drawn in metal
    uncovered = 0
    for layer in sorted({layer for layer, _ in by_rect}):
        wanted = region_of(box for pin_layer, box in by_rect if pin_layer == layer)
        drawn = flat_region(layout, top, layer_map[layer])
        for polygon in (wanted - drawn).each():
            uncovered += 1
            for (pin_layer, box), name in by_rect.items():
                if pin_layer == layer and box.overlaps(polygon.bbox()):
                    report.fail(f"pin {name}", f"LEF {layer} {show_box(box, scale)} is not drawn in GDS metal "
                                f"at {show_box(polygon.bbox(), scale)}")

    shapes = sum(len(rects) for rects in pins.values())
    report.note(f"pins: {len(pins)} LEF pins with {shapes} shapes, GDS {len(gds_pins)} pin shapes and "
                f"{label_count} labels, {uncovered} LEF pin areas without drawn metal")
    return pins


def check_straps(macro, pins, layout, top, layer_map, scale, report):
    supplies = [name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    uses = {macro["pins"][name]["use"] for name in supplies}
    if uses != {"POWER", "GROUND"}:
        report.fail("supply", f"the LEF supply pins {supplies} do not give both POWER and GROUND")
    lef = {}
    for name in supplies:
        for layer, box in pins[name]:
            if layer != STRAP_LAYER:
                report.fail(f"pin {name}", f"supply shape {show_box(box, scale)} on {layer}, not {STRAP_LAYER}")
            else:
                lef[box] = name

    drawn = {}
    for shape in top_shapes(layout, top, layer_map[STRAP_LAYER]):
        if shape.is_text():
            continue
        box = shape_box(shape)
        if box is None:
            report.fail("supply", f"drawn {STRAP_LAYER} shape {shape} is not a rectangle")
            continue
        drawn[box] = net_of(shape)
    if not drawn:
        report.fail("supply", f"the GDS top cell has no drawn {STRAP_LAYER} strap")

    for box, name in sorted(lef.items(), key=lambda item: (item[1], item[0].left)):
        if box not in drawn:
            report.fail(f"pin {name}", f"LEF {STRAP_LAYER} {show_box(box, scale)} is not a drawn strap")
        elif drawn[box] not in (None, name):
            report.fail(f"pin {name}", f"the strap at {show_box(box, scale)} is drawn on net {drawn[box]}")
    for box, net in drawn.items():
        if box not in lef:
            report.fail(f"pin {net or 'unnamed'}", f"drawn {STRAP_LAYER} strap {show_box(box, scale)} is not a LEF pin")
    named = sum(1 for net in drawn.values() if net is not None)
    report.note(f"supply: {len(supplies)} pins ({', '.join(supplies)}) with {len(lef)} {STRAP_LAYER} shapes, "
                f"GDS {len(drawn)} drawn straps of which {named} carry a net name")


def check_layers(macro, pins, outline, layout, top, layer_map, units, scale, report):
    obstructions = lef_rects(macro["obstructions"], "obstruction", units, scale, report)
    others = sorted({layer for layer, _, _ in macro["obstructions"]} - set(METALS))
    if others:
        report.note(f"obstructions on {', '.join(others)} are not routing layers and are not compared")
    for layer in METALS:
        blocked = region_of(box for shape_layer, box in obstructions if shape_layer == layer)
        abstract = blocked + region_of(box for rects in pins.values() for shape_layer, box in rects
                                       if shape_layer == layer)
        drawn = flat_region(layout, top, layer_map[layer][0])
        if drawn.is_empty():
            report.fail(layer, "the GDS has no shapes on it")
        if abstract.is_empty():
            report.fail(layer, "the LEF has no pin or obstruction on it")
        if layer in BLOCKED_LAYERS and outline is not None:
            open_area = db.Region(outline) - blocked
            if not open_area.is_empty():
                report.fail(layer, f"the LEF leaves {area(open_area, scale)} um2 of the outline open, first at "
                            f"{show_box(open_area.bbox(), scale)}")
        outside = drawn - abstract
        if not outside.is_empty():
            examples = ", ".join(show_box(polygon.bbox(), scale) for polygon in list(outside.each())[:EXAMPLES])
            report.fail(layer, f"{outside.count()} GDS areas ({area(outside, scale)} um2) lie outside the LEF's "
                        f"pins and obstructions: {examples}")
        report.note(f"{layer}: GDS {drawn.count()} shapes, LEF {blocked.count()} obstruction shapes, "
                    f"{area(outside, scale)} um2 outside the abstract")
        del _regions[layer_map[layer][0]]


def area(region, scale):
    return microns(region.area(), scale * scale)


def check(arguments):
    report = Report()
    try:
        for path in (arguments.lef, arguments.gds, arguments.layer_map):
            if not Path(path).is_file():
                raise LefError(f"{path} does not exist")
        lef = read_lef(arguments.lef)
        layer_map = read_layer_map(arguments.layer_map)
    except (LefError, OSError, ValueError) as error:
        report.fail("input", str(error))
        print("abstract check: failed")
        return 1
    missing = [name for name in ["DIEAREA"] + [f"{layer}{suffix}" for layer in METALS
                                               for suffix in ("", ".PIN", ".LABEL")] if name not in layer_map]
    if missing:
        report.fail("input", f"{arguments.layer_map} maps no {', '.join(missing)}")
    if lef["units"] is None:
        report.fail("input", f"{arguments.lef} has no DATABASE MICRONS")
    if arguments.design not in lef["macros"] or len(lef["macros"]) != 1:
        report.fail("input", f"{arguments.lef} holds macros {sorted(lef['macros'])}, not {arguments.design} alone")
    if report.failures:
        print("abstract check: failed")
        return 1
    macro = lef["macros"][arguments.design]

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        report.fail("input", f"{arguments.gds} is unreadable: {error}")
        print("abstract check: failed")
        return 1
    scale = round(1 / layout.dbu)
    tops = [cell.name for cell in layout.top_cells()]
    if abs(scale * layout.dbu - 1) > 1e-12 or scale % lef["units"]:
        report.fail("input", f"GDS unit {layout.dbu} um is not a whole fraction of the LEF's 1/{lef['units']} um")
    if tops != [arguments.design]:
        report.fail("input", f"the GDS top cells are {tops}, not {arguments.design}")
    if macro["foreign"] and macro["foreign"][0] != arguments.design:
        report.fail("input", f"the LEF FOREIGN cell is {macro['foreign'][0]}, not {arguments.design}")
    if report.failures:
        print("abstract check: failed")
        return 1
    top = layout.cell(arguments.design)
    report.note(f"abstract check: {arguments.lef} (1/{lef['units']} um) against {arguments.gds} "
                f"(1/{scale} um)")

    outline = check_outline(macro, layout, top, layer_map, scale, report)
    pins = check_pins(macro, layout, top, layer_map, lef["units"], scale, report)
    check_straps(macro, pins, layout, top, layer_map, scale, report)
    check_layers(macro, pins, outline, layout, top, layer_map, lef["units"], scale, report)

    print("abstract check: " + ("failed" if report.failures else "passed"))
    return 1 if report.failures else 0


# bad input

def move_pin(arguments):
    tech = Path(arguments.tech_lef).read_text()
    text = Path(arguments.lef).read_text()
    block = re.search(rf"^  PIN {re.escape(arguments.pin)}\n.*?^  END {re.escape(arguments.pin)}\n", text, re.S | re.M)
    if not block:
        sys.exit(f"move-pin: no pin {arguments.pin} in {arguments.lef}")
    layer = re.search(r"LAYER (\S+) ;", block.group(0)).group(1)
    rule = re.search(rf"^LAYER {layer}\n(.*?)^END {layer}", tech, re.S | re.M)
    direction = re.search(r"DIRECTION (\w+)", rule.group(1)).group(1)
    pitch = Fraction(re.search(r"PITCH ([\d.]+)", rule.group(1)).group(1))
    # one track over, across the layer's direction
    step = (Fraction(0), pitch) if direction == "HORIZONTAL" else (pitch, Fraction(0))

    def shift(found):
        values = [Fraction(value) for value in found.group(2).split()]
        moved = [value + step[index % 2] for index, value in enumerate(values)]
        return found.group(1) + " ".join(microns(value.numerator, value.denominator) for value in moved) + " ;"

    moved = re.sub(r"(RECT\s+)([-\d. ]+?) ;", shift, block.group(0))
    others = text[:block.start()] + text[block.end():]
    for rect in re.findall(r"RECT\s+([-\d. ]+?) ;", moved):
        if re.search(rf"RECT\s+{re.escape(rect)} ;", others):
            sys.exit(f"move-pin: {arguments.pin} moved onto another shape at {rect}")
    Path(arguments.output).write_text(text[:block.start()] + moved + text[block.end():])
    print(f"move-pin: {arguments.pin} moved {float(step[0])} {float(step[1])} um on {layer}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("check")
    step.add_argument("--design", required=True)
    step.add_argument("--lef", required=True)
    step.add_argument("--gds", required=True)
    step.add_argument("--layer-map", required=True, help="technology file the GDS was streamed with")
    step.set_defaults(run=check)
    step = commands.add_parser("move-pin")
    step.add_argument("--lef", required=True)
    step.add_argument("--tech-lef", required=True)
    step.add_argument("--pin", required=True)
    step.add_argument("--output", required=True)
    step.set_defaults(run=move_pin)
    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
