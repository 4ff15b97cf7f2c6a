#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# the scan swap replaces each plain flop by its scan twin of the same drive
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def netlist_cells(path, sizes):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    cells = []
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if found and found.group(1) in sizes:
                cells.append((found.group(1), found.group(2).lstrip("\\")))
    return cells


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description="outline and column widths from the synthesized netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--width", type=float)
    parser.add_argument("--height", type=float)
    parser.add_argument("--die-max", type=float, help="die area bound in um2, which then sets the outline")
    parser.add_argument("--margin", type=float, default=0.0, help="die margin around the core in um")
    parser.add_argument("--channel-min", type=float, required=True)
    parser.add_argument("--array-density", type=float, required=True)
    parser.add_argument("--array-units", nargs="*", default=[])
    parser.add_argument("--middle-units", nargs="*", default=[])
    parser.add_argument("--east-units", nargs="*", default=[])
    parser.add_argument("--halo", type=float, required=True)
    # A part whose macro places are fixed at an earlier release's keeps that
    # release's channel width and middle share, whatever its netlist's area.
    parser.add_argument("--channel", type=float, help="array channel width in um, fixed")
    parser.add_argument("--middle-share", type=float, help="the bin memories' share of the middle, fixed")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cells = netlist_cells(args.netlist, sizes)
    if not cells:
        sys.exit(f"outline: no library cells found in {args.netlist}")

    macro_area = 0.0
    cell_area = 0.0
    unit_area = {}
    for master, name in cells:
        twin = SCAN_TWIN.match(master)
        if twin:
            master = f"SDFHx{twin.group(1)}_{twin.group(2)}"
        width, height = sizes[master]
        area = width * height
        if height > 10 * ROW_HEIGHT:
            macro_area += area
            continue
        cell_area += area
        unit = name.split(".")[0] if "." in name else "(top)"
        unit_area[unit] = unit_area.get(unit, 0.0) + area

    derivation = []
    if args.width and args.height:
        width, height = args.width, args.height
        source = "fixed"
    elif args.die_max:
        # the most rows whose core, at the aspect on whole sites, keeps the die
        # within the bound
        rows = 1
        while True:
            sites = math.floor((rows + 1) * ROW_HEIGHT * args.aspect / SITE_WIDTH + 1e-9)
            die = (sites * SITE_WIDTH + 2 * args.margin) * ((rows + 1) * ROW_HEIGHT + 2 * args.margin)
            if die > args.die_max:
                break
            rows += 1
        sites = math.floor(rows * ROW_HEIGHT * args.aspect / SITE_WIDTH + 1e-9)
        width, height = sites * SITE_WIDTH, rows * ROW_HEIGHT
        source = f"largest on whole sites and rows with the die within {args.die_max:.0f} um2"
        for count in (rows, rows + 1):
            count_sites = math.floor(count * ROW_HEIGHT * args.aspect / SITE_WIDTH + 1e-9)
            core = (count_sites * SITE_WIDTH, count * ROW_HEIGHT)
            die = (core[0] + 2 * args.margin) * (core[1] + 2 * args.margin)
            derivation.append(f"  {count_sites} sites by {count} rows: core {core[0]:.3f} x {core[1]:.3f} um, "
                              f"die {die:.1f} um2, {100 * (cell_area + macro_area) / (core[0] * core[1]):.1f} %")
    else:
        core_area = (cell_area + macro_area) / args.utilization
        height = snap_up(math.sqrt(core_area / args.aspect), ROW_HEIGHT)
        width = snap_up(height * args.aspect, SITE_WIDTH)
        source = "computed"

    # The array channel holds the lag array and the capture logic at a density
    # of its own, well under the block average, over the full core height.
    array_area = sum(unit_area.get(unit, 0.0) for unit in args.array_units)
    channel = array_area / (args.array_density * height) + 2 * args.halo
    channel = snap_up(max(args.channel_min, channel), SITE_WIDTH)
    derived_channel = channel
    if args.channel is not None:
        channel = args.channel

    middle = sum(unit_area.get(unit, 0.0) for unit in args.middle_units)
    east = sum(unit_area.get(unit, 0.0) for unit in args.east_units)
    middle_share = middle / (middle + east) if middle + east > 0 else 0.45
    derived_share = middle_share
    if args.middle_share is not None:
        middle_share = args.middle_share

    with open(args.tcl, "w") as out:
        out.write(f"set core_width {width:.3f}\n")
        out.write(f"set core_height {height:.3f}\n")
        out.write(f"set array_channel {channel:.3f}\n")
        out.write(f"set middle_share {middle_share:.3f}\n")

    utilization = (cell_area + macro_area) / (width * height)
    die_area = (width + 2 * args.margin) * (height + 2 * args.margin)
    lines = [
        f"outline          {source}",
        f"cells            {len(cells)}",
        f"cell area        {cell_area:.1f} um2 (flops as scan flops)",
        f"macro area       {macro_area:.1f} um2",
        f"core             {width:.3f} x {height:.3f} um ({width / height:.3f}:1)",
        f"die              {width + 2 * args.margin:.3f} x {height + 2 * args.margin:.3f} um, {die_area:.1f} um2",
        f"utilization      {100 * utilization:.1f} %",
        f"array cells      {array_area:.1f} um2 in {' '.join(args.array_units)}",
        f"array channel    {channel:.3f} um" + (f" (fixed; the netlist gives {derived_channel:.3f})"
                                                  if args.channel is not None else ""),
        f"middle share     {middle_share:.3f}" + (f" (fixed; the netlist gives {derived_share:.3f})"
                                                if args.middle_share is not None else ""),
        "",
    ]
    if derivation:
        lines += ["outline derivation, the last row count fitting and the next"] + derivation + [""]
    lines += ["cell area by unit, um2"]
    for unit, area in sorted(unit_area.items(), key=lambda item: -item[1]):
        lines.append(f"  {unit:<28} {area:10.1f}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:10]))


if __name__ == "__main__":
    main()
