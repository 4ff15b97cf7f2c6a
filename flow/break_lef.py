#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


# the first RECT line of a pin and its four values
def first_rect(lines, pin):
    inside = False
    for index, line in enumerate(lines):
        if line.strip() == f"PIN {pin}":
            inside = True
        elif inside and line.strip() == f"END {pin}":
            break
        elif inside:
            found = re.match(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$", line)
            if found:
                return index, found
    sys.exit(f"break lef: no shape for pin {pin}")


def main():
    parser = argparse.ArgumentParser(description="a copy of an abstract with pins misplaced, for the bad cases")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--swap", nargs=2, metavar=("PIN", "OTHER"), help="swap the shapes of two pins")
    parser.add_argument("--to-east", metavar="PIN", help="mirror a west pin onto the east edge")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = Path(args.lef).read_text().splitlines()
    if args.swap:
        first, other = (first_rect(lines, pin) for pin in args.swap)
        lines[first[0]], lines[other[0]] = (
            first[1].group(1) + " ".join(other[1].group(2, 3, 4, 5)) + first[1].group(6),
            other[1].group(1) + " ".join(first[1].group(2, 3, 4, 5)) + other[1].group(6))
    if args.to_east:
        size = next((line.split() for line in lines if line.strip().startswith("SIZE ")), None)
        if size is None:
            sys.exit("break lef: no SIZE line")
        width = float(size[1])
        index, found = first_rect(lines, args.to_east)
        x_min, y_min, x_max, y_max = (float(value) for value in found.group(2, 3, 4, 5))
        lines[index] = found.group(1) + f"{width - x_max:.3f} {y_min:.3f} {width - x_min:.3f} {y_max:.3f}" + found.group(6)
    Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
