#!/usr/bin/env python3
"""Mark the spares that a change used on a picture of the die area.

The picture must frame the die exactly (flow/picture.tcl with PICTURE_OUT),
so that a layout point maps to a pixel by scale alone. Each used spare gets a
ring, drawn by ImageMagick, and the result is scaled to the given width.
"""
import argparse
import re
import subprocess
import sys


def fail(message):
    sys.exit(f"mark picture: {message}")


def read_def(path, names):
    units, die, places = None, None, {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match and match.group(1) in names:
                    places[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if units is None or die is None:
        fail(f"{path} has no units or die area")
    missing = sorted(set(names) - set(places))
    if missing:
        fail(f"{path} does not place {', '.join(missing)}")
    return units, die, places


def read_used(path):
    names, end = [], None
    with open(path) as text:
        for line in text:
            words = line.split("\t")
            if words[0] in ("used", "flop"):
                names.append(words[1])
            elif words[0].strip() == "end":
                end = int(words[1])
    if end is None or end != len(names):
        fail(f"{path} is cut short or its end count differs from its {len(names)} rows")
    return names


def size(path):
    answer = subprocess.run(["magick", "identify", "-format", "%w %h", path], capture_output=True, text=True)
    if answer.returncode != 0:
        fail(f"cannot read {path}: {answer.stderr.strip()}")
    return [int(value) for value in answer.stdout.split()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = read_used(args.used)
    units, die, places = read_def(args.def_file, names)
    width, height = size(args.image)
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    if abs(scale_x - scale_y) > 0.01 * scale_x:
        fail(f"{args.image} ({width} x {height}) does not frame the die's {die}")
    radius = max(6, round(width / 150))
    draw = []
    for name in names:
        x, y = places[name]
        # a quarter micron into the cell from its origin, about its middle
        px = (x - die[0] + 0.25 * units) * scale_x
        py = height - (y - die[1] + 0.25 * units) * scale_y
        draw.append(f"circle {px:.1f},{py:.1f} {px + radius:.1f},{py:.1f}")
    command = ["magick", args.image, "-fill", "none", "-stroke", "white", "-strokewidth", str(radius // 2 + 2)]
    command += sum((["-draw", item] for item in draw), [])
    command += ["-stroke", "blue", "-strokewidth", str(radius // 3 + 1)]
    command += sum((["-draw", item] for item in draw), [])
    command += ["-resize", f"{args.width}x", f"PNG8:{args.out}"]
    answer = subprocess.run(command, capture_output=True, text=True)
    if answer.returncode != 0:
        fail(f"ImageMagick failed: {answer.stderr.strip()}")
    print(f"mark picture: {len(names)} spares marked on {args.out}")


if __name__ == "__main__":
    main()
