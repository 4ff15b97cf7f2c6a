#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys

CLASSES = ["scan_hop", "sram_input", "register", "scan_enable", "clock_gate", "output_port", "other", "unconstrained"]
NAMES = {
    "scan_hop": "scan input of a chain hop",
    "sram_input": "SRAM input pin",
    "register": "register to register",
    "scan_enable": "scan enable pin",
    "clock_gate": "clock gate enable",
    "output_port": "output port",
    "other": "other",
    "unconstrained": "no hold path",
}


def number(text, row, column):
    try:
        return float(text)
    except ValueError:
        sys.exit(f"hold_summary: row {row}: {column} is '{text}'")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    args = parser.parse_args()
    with open(args.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"hold_summary: {args.table} has no rows")
    final_column = [name for name in rows[0] if name.startswith("slack_") and name not in
                    ("slack_global_route", "slack_placement", "slack_unrepaired")]
    if len(final_column) != 1:
        sys.exit("hold_summary: the table has no slack column for the layout as built")
    final_column = final_column[0]

    groups = {}
    for index, row in enumerate(rows, 2):
        if row["class"] not in NAMES:
            sys.exit(f"hold_summary: row {index}: unknown class '{row['class']}'")
        groups.setdefault(row["class"], []).append(row)

    print(f"{'class':28} {'ends':>6} {'buffers':>8} {'<0 ps':>6} {'0-5':>5} {'5-10':>5} {'10-15':>6} {'>=15':>5}"
          f" {'min':>7} {'median':>7}  slack before repair at FF, ps")
    total_ends = 0
    total_buffers = 0.0
    for name in CLASSES:
        group = groups.get(name, [])
        if not group:
            continue
        slacks = []
        for index, row in enumerate(group):
            if row["slack_unrepaired"] == "NA":
                continue
            slacks.append(number(row["slack_unrepaired"], index, "slack_unrepaired"))
        buffers = sum(number(row["buffers"], index, "buffers") for index, row in enumerate(group))
        bins = [sum(s < 0 for s in slacks), sum(0 <= s < 5 for s in slacks), sum(5 <= s < 10 for s in slacks),
                sum(10 <= s < 15 for s in slacks), sum(s >= 15 for s in slacks)]
        low = f"{min(slacks):7.1f}" if slacks else f"{'-':>7}"
        middle = f"{statistics.median(slacks):7.1f}" if slacks else f"{'-':>7}"
        print(f"{NAMES[name]:28} {len(group):6d} {buffers:8.0f} {bins[0]:6d} {bins[1]:5d} {bins[2]:5d} {bins[3]:6d}"
              f" {bins[4]:5d} {low} {middle}")
        total_ends += len(group)
        total_buffers += buffers
    print(f"{'total':28} {total_ends:6d} {total_buffers:8.0f}")

    if final_column != "slack_extracted":
        return
    for estimate in ("slack_placement", "slack_global_route"):
        shifts = sorted(number(row[final_column], i, final_column) - number(row[estimate], i, estimate)
                        for i, row in enumerate(rows) if "NA" not in (row[final_column], row[estimate]))
        if not shifts:
            sys.exit(f"hold_summary: no end has both {final_column} and {estimate}")
        count = len(shifts)
        print(f"extracted less {estimate[6:].replace('_', ' ')} hold slack over {count} ends: 1st percentile"
              f" {shifts[count // 100]:.1f} ps, 5th {shifts[count // 20]:.1f} ps, median {shifts[count // 2]:.1f} ps,"
              f" lowest {shifts[0]:.1f} ps")

if __name__ == "__main__":
    main()
