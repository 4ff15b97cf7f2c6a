#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


# the name that messages start with; a script that reads LEFs through this
# one sets its own
PREFIX = "outline check"
EDGES = ("west", "east", "south", "north")
ORDER_FAULTS_SHOWN = 5


def fail(message):
    print(f"{PREFIX}: {message}")
    sys.exit(1)


# outline and pins of the one macro in a LEF
def read_lef(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    lines = Path(path).read_text().splitlines()
    macro = {"size": None, "origin": "0 0", "class": None, "pins": {}}
    pin, layer, in_port = None, None, False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if pin is None:
            if key == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    fail(f"{path}:{number}: can't read the size: {line.strip()}")
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = " ".join(words[1:3])
            elif key == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            continue
        if key == "END" and len(words) > 1 and words[1] == pin:
            pin, in_port = None, False
        elif key == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1]
        elif key == "USE":
            macro["pins"][pin]["use"] = words[1]
        elif key == "PORT":
            in_port = True
        elif key == "END":
            in_port = False
        elif key == "LAYER" and in_port:
            layer = words[1]
        elif key == "RECT" and in_port:
            if len(words) != 5:
                fail(f"{path}:{number}: can't read the pin shape: {line.strip()}")
            macro["pins"][pin]["shapes"].append((layer, *(round(float(value), 4) for value in words[1:5])))
        elif key not in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
            fail(f"{path}:{number}: unexpected line in pin {pin}: {line.strip()}")
    if macro["size"] is None or not macro["pins"]:
        fail(f"{path} has no macro size or no pins")
    return macro


# edge, layers and place along the edge of each signal pin, the edge being
# the one of the SIZE box nearest to the middle of the pin's shapes
def pin_edges(macro):
    x_origin, y_origin = (float(value) for value in macro["origin"].split())
    width, height = macro["size"]
    pins = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
        x = x_origin + (min(shape[1] for shape in pin["shapes"]) + max(shape[3] for shape in pin["shapes"])) / 2
        y = y_origin + (min(shape[2] for shape in pin["shapes"]) + max(shape[4] for shape in pin["shapes"])) / 2
        distance = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(EDGES, key=distance.get)
        pins[name] = {"edge": edge, "layers": ",".join(sorted({shape[0] for shape in pin["shapes"]})),
                      "place": round(y if edge in ("west", "east") else x, 4)}
    if not pins:
        fail("no signal pins")
    return pins


def compare_edges(args, reference, built):
    reference, built = pin_edges(reference), pin_edges(built)
    faults = []
    for name in sorted(set(reference) | set(built)):
        if name not in built:
            faults.append(f"pin {name} is missing")
        elif name not in reference:
            faults.append(f"pin {name} is new")
        else:
            if built[name]["edge"] != reference[name]["edge"]:
                faults.append(f"pin {name} is on the {built[name]['edge']} edge, expected the "
                              f"{reference[name]['edge']}")
            if built[name]["layers"] != reference[name]["layers"]:
                faults.append(f"pin {name} is on {built[name]['layers']}, expected {reference[name]['layers']}")
    count = len(faults)

    # order along each edge, of the pins that are on it in both
    for edge in EDGES:
        common = [name for name in reference
                  if name in built and reference[name]["edge"] == edge == built[name]["edge"]]
        axis = "y" if edge in ("west", "east") else "x"
        expected = sorted(common, key=lambda name: (reference[name]["place"], name))
        found = sorted(common, key=lambda name: (built[name]["place"], name))
        misplaced = [(index, name, wanted) for index, (name, wanted) in enumerate(zip(found, expected))
                     if name != wanted]
        for index, name, wanted in misplaced[:ORDER_FAULTS_SHOWN]:
            faults.append(f"{edge} edge order: pin {name} at {axis} {built[name]['place']} is number {index + 1} of "
                          f"{len(common)}, where the reference has {wanted}")
        if len(misplaced) > ORDER_FAULTS_SHOWN:
            faults.append(f"{edge} edge order: {len(misplaced) - ORDER_FAULTS_SHOWN} more pins out of order")
        count += len(misplaced)

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        fail(f"failed, {count} differences in pin edges, layers and order from {args.reference}")
    print(f"outline check: passed, {len(reference)} pins on the same edges in the same order as {args.reference}")


# The text of a LEF without its macro's obstructions: every line from the one
# that opens OBS to the END that closes it is left out, and the lines before
# and after are kept as they are, blanks and comments included.
def without_obstructions(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    kept, blocks, inside = [], 0, False
    for number, line in enumerate(Path(path).read_text().splitlines(keepends=True), 1):
        words = line.split()
        if inside:
            if words == ["END"]:
                inside = False
            elif words and words[0] == "END":
                fail(f"{path}:{number}: the obstructions do not end before {line.strip()}")
            continue
        if words == ["OBS"]:
            inside, blocks = True, blocks + 1
            continue
        kept.append((number, line))
    if inside:
        fail(f"{path}: the obstructions do not end")
    if blocks > 1:
        fail(f"{path}: {blocks} obstruction blocks, expected at most one")
    return kept


# header and pins byte for byte: only the obstructions may differ
def compare_text(args):
    reference, built = without_obstructions(args.reference), without_obstructions(args.built)
    faults = 0
    for (ref_number, ref_line), (number, line) in zip(reference, built):
        if ref_line != line:
            faults += 1
            if faults <= ORDER_FAULTS_SHOWN:
                print(f"FAIL line {number} differs: {line.rstrip()!r}, where the reference's line {ref_number} is "
                      f"{ref_line.rstrip()!r}")
    if len(reference) != len(built):
        faults += 1
        print(f"FAIL {len(built)} lines outside the obstructions, the reference has {len(reference)}")
    if faults:
        fail(f"failed, {faults} lines outside the obstructions differ from {args.reference}")
    # the same text, read as a LEF, must hold a macro with pins
    macro = read_lef(args.built)
    print(f"outline check: passed, header and {len(macro['pins'])} pins byte-equal to {args.reference} "
          f"({len(built)} lines outside the obstructions)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("built")
    # A part of another outline keeps the reference's pin edges, layers and
    # order, but not the shapes.
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--shapes", action="store_true", help="outline and pin shapes equal to the reference (default)")
    mode.add_argument("--edges-order", action="store_true",
                      help="signal pins on the reference's edges and layers, in its order along each edge")
    mode.add_argument("--header-pins", action="store_true",
                      help="every line but the obstructions byte-equal to the reference")
    args = parser.parse_args()

    if args.header_pins:
        compare_text(args)
        return
    reference, built = read_lef(args.reference), read_lef(args.built)
    if args.edges_order:
        compare_edges(args, reference, built)
        return
    faults = []
    for key in ("size", "origin", "class"):
        if reference[key] != built[key]:
            faults.append(f"{key} {built[key]}, expected {reference[key]}")
    for name in sorted(set(reference["pins"]) | set(built["pins"])):
        if name not in built["pins"]:
            faults.append(f"pin {name} is missing")
            continue
        if name not in reference["pins"]:
            faults.append(f"pin {name} is new")
            continue
        for key in ("direction", "use"):
            if reference["pins"][name][key] != built["pins"][name][key]:
                faults.append(f"pin {name} {key} {built['pins'][name][key]}, expected "
                              f"{reference['pins'][name][key]}")
        if sorted(reference["pins"][name]["shapes"]) != sorted(built["pins"][name]["shapes"]):
            faults.append(f"pin {name} shapes {sorted(built['pins'][name]['shapes'])}, expected "
                          f"{sorted(reference['pins'][name]['shapes'])}")
    for fault in faults:
        print(f"FAIL {fault}")
    size = reference["size"]
    if faults:
        fail(f"failed, {len(faults)} differences from {args.reference}")
    print(f"outline check: passed, {size[0]} x {size[1]} um and {len(reference['pins'])} pins equal to "
          f"{args.reference}")


if __name__ == "__main__":
    main()
