#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(message):
    print(f"slvt check: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limit", type=float, required=True, help="most SLVT cells, percent of the cells")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters, not counted as cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        fail(f"{args.def_file} is missing")
    cells, slvt = Counter(), Counter()
    declared, seen, inside = None, 0, False
    for line in Path(args.def_file).read_text().splitlines():
        if line.startswith("COMPONENTS "):
            declared, inside = int(line.split()[1]), True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside or not line.lstrip().startswith("- "):
            continue
        found = COMPONENT.match(line)
        if not found:
            fail(f"can't read the component line: {line.strip()}")
        seen += 1
        name, master = found.groups()
        if PHYSICAL.match(master) or master in args.macros:
            continue
        unit = name.split(".")[0] if "." in name else "(top)"
        if master.endswith("_ASAP7_75t_SL"):
            slvt[unit] += 1
        elif not master.endswith("_ASAP7_75t_L"):
            fail(f"{name} is a {master}, neither LVT nor SLVT")
        cells[unit] += 1
    if declared is None or seen != declared or not cells:
        fail(f"{args.def_file}: {seen} components read, {declared} declared")

    total, total_slvt = sum(cells.values()), sum(slvt.values())
    share = 100.0 * total_slvt / total
    lines = [f"{'unit':24s} {'cells':>7s} {'SLVT':>7s} {'share':>7s}"]
    for unit in sorted(cells, key=lambda unit: -cells[unit]):
        lines.append(f"{unit:24s} {cells[unit]:7d} {slvt[unit]:7d} {100.0 * slvt[unit] / cells[unit]:6.1f}%")
    lines.append(f"{'all':24s} {total:7d} {total_slvt:7d} {share:6.1f}%")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if share > args.limit:
        fail(f"failed, {share:.1f}% of the cells are SLVT, over {args.limit:g}%")
    print(f"slvt check: passed, {share:.1f}% of {total} cells are SLVT (at most {args.limit:g}%)")


if __name__ == "__main__":
    main()
