#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict

GROUPS = ["port to register", "SRAM to free", "SRAM to gated", "free to free", "free to gated", "gated to free",
          "gated to another gate", "within one gate"]


def number(row, column):
    try:
        return float(row[column])
    except ValueError:
        sys.exit(f"hold_trace: {row['end']}: {column} is '{row[column]}'")


def group_of(row):
    if row["launch_gate"] == "port":
        return "port to register"
    capture = "free" if row["capture_gate"] == "free" else "gated"
    if row["launch"].endswith("u_ram"):
        return f"SRAM to {capture}"
    launch = "free" if row["launch_gate"] == "free" else "gated"
    if launch == "gated" and capture == "gated":
        return "within one gate" if row["launch_gate"] == row["capture_gate"] else "gated to another gate"
    return f"{launch} to {capture}"


# the capture clock's late arrival less the launch clock's early one, both
# from the point where the paths part, as the hold check counts it; its
# nominal part is the same difference taken midway between early and late,
# and the rest is the derates' share
def figures(row):
    launch_nominal = (number(row, "launch_early") + number(row, "launch_late")) / 2
    capture_nominal = (number(row, "capture_early") + number(row, "capture_late")) / 2
    checked = (number(row, "capture_late") - number(row, "common_late")) - \
        (number(row, "launch_early") - number(row, "common_early"))
    nominal = capture_nominal - launch_nominal
    return {"nominal": nominal, "checked": checked, "derate": checked - nominal,
            "unshared": number(row, "launch_um") + number(row, "capture_um"),
            "parted": number(row, "common_depth"),
            "depth": (number(row, "launch_depth") + number(row, "capture_depth")) / 2}


def load(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"hold_trace: {path} has no rows")
    return {row["end"]: row for row in rows}


def load_buffers(path):
    buffers = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["class"] == "register":
                buffers[row["pin"].replace("\\", "")] = float(row["buffers"])
    if not buffers:
        sys.exit(f"hold_trace: {path} has no register-to-register ends")
    return buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("hold_table")
    parser.add_argument("routed", help="trace on the routed layout")
    parser.add_argument("--tree", help="trace right after the tree, placement estimate")
    args = parser.parse_args()
    buffers = load_buffers(args.hold_table)
    routed = load(args.routed)
    tree = load(args.tree) if args.tree else {}
    missing = set(buffers) - set(routed)
    if missing:
        sys.exit(f"hold_trace: {len(missing)} ends of the hold table are not traced, such as {sorted(missing)[0]}")

    groups = defaultdict(list)
    for end, row in routed.items():
        groups[group_of(row)].append(end)
    print(f"{'launch to capture':22} {'ends':>5} {'buffers':>8} {'tree':>6} {'routed':>7} {'checked':>8}"
          f" {'derates':>8} {'unshared':>9} {'parted':>7} {'depth':>6}")
    total_ends = 0
    total_buffers = 0.0
    for name in GROUPS:
        ends = groups.get(name, [])
        if not ends:
            continue
        count = len(ends)
        group_buffers = sum(buffers[end] for end in ends)
        total_ends += count
        total_buffers += group_buffers
        if name == "port to register":
            print(f"{name:22} {count:5d} {group_buffers:8.0f}")
            continue
        after = [figures(routed[end]) for end in ends]
        before = [figures(tree[end]) for end in ends if end in tree]

        def mean(items, key):
            return sum(item[key] for item in items) / len(items) if items else float("nan")
        print(f"{name:22} {count:5d} {group_buffers:8.0f} {mean(before, 'nominal'):6.1f}"
              f" {mean(after, 'nominal'):7.1f} {mean(after, 'checked'):8.1f} {mean(after, 'derate'):8.1f}"
              f" {mean(after, 'unshared'):9.0f} {mean(after, 'parted'):7.1f} {mean(after, 'depth'):6.1f}")
    print(f"{'total':22} {total_ends:5d} {total_buffers:8.0f}")
    print("tree, routed: capture less launch clock arrival at FF, nominal, ps, right after the tree and routed;"
          " checked: the capture's late less the launch's early arrival from the point where the paths part;"
          " derates: checked less routed; unshared: clock wire below that point, um, both paths; parted: clock"
          " cells shared from the port; depth: clock cells on a path")


if __name__ == "__main__":
    main()
