#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


# the name that messages start with; a script that reads LEFs through this
# one sets its own
PREFIX = "outline check"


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("built")
    args = parser.parse_args()

    reference, built = read_lef(args.reference), read_lef(args.built)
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
