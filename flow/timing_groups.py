#!/usr/bin/env python3
"""Failing setup endpoints of a timing session, grouped by unit and cause."""

import argparse
import csv
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

# An endpoint takes the first cause that applies, in the order of CAUSES. A
# port path starts at an input other than scan_en or ends at an output, and a
# crossing runs between clk and ring_clk. Wire counts where the wires carry more
# than WIRE_SHARE of the data path delay or one net takes more than LONG_NET ps.
# The data path runs from the launching clock pin, so a register's
# clock-to-output delay is a cell delay and an input's external delay is left
# out.
WIRE_SHARE = 0.40
LONG_NET = 30.0

CAUSES = ["port", "crossing", "scan_en", "clock gate", "SRAM", "wire", "logic depth"]
COLUMNS = ["endpoint", "mode", "check", "slack", "startpoint", "start_unit", "end_unit", "levels",
           "cell_delay", "net_delay", "longest_net", "launch_latency", "capture_latency", "launch_clock",
           "capture_clock", "sram_start", "gate_enable", "scan", "port", "crossing"]
NUMBERS = ["slack", "cell_delay", "net_delay", "longest_net", "launch_latency", "capture_latency"]
FLAGS = ["sram_start", "gate_enable", "scan", "port", "crossing"]
MODE_COLUMNS = ["mode", "sdc", "failing", "wns", "tns", "worst_slack", "tool_tns"]
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
CELL_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")


class Refused(Exception):
    pass


def open_table(path, columns):
    if not path.is_file():
        raise Refused(f"{path} is missing")
    with path.open() as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or lines[0].split("\t") != columns:
        raise Refused(f"{path}: the header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Refused(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}: {line!r}")
        rows.append((number, dict(zip(columns, fields))))
    return rows


def read_ends(path):
    ends = []
    for number, row in open_table(path, COLUMNS):
        try:
            for name in NUMBERS:
                row[name] = float(row[name])
            row["levels"] = int(row["levels"])
            for name in FLAGS:
                if row[name] not in ("0", "1"):
                    raise ValueError(f"{name} is {row[name]!r}, not 0 or 1")
                row[name] = row[name] == "1"
        except ValueError as error:
            raise Refused(f"{path}:{number}: unparsed line ({error})")
        if row["slack"] >= 0:
            raise Refused(f"{path}:{number}: {row['endpoint']} has slack {row['slack']}, which does not fail")
        if not row["endpoint"] or not row["startpoint"]:
            raise Refused(f"{path}:{number}: no endpoint or startpoint")
        ends.append(row)
    return ends


def read_modes(path):
    modes = {}
    for number, row in open_table(path, MODE_COLUMNS):
        try:
            row["failing"] = int(row["failing"])
            for name in ("wns", "tns", "worst_slack", "tool_tns"):
                row[name] = float(row[name])
        except ValueError as error:
            raise Refused(f"{path}:{number}: unparsed line ({error})")
        modes[row["mode"]] = row
    if not modes:
        raise Refused(f"{path} lists no mode")
    return modes


def unit_of(name):
    return name.split(".")[0] if name.find(".") > 0 else "(top)"


def read_cells(path):
    if not path.is_file():
        raise Refused(f"{path} is missing")
    cells = Counter()
    slvt = Counter()
    inside = False
    listed = None
    found = 0
    with path.open() as handle:
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS "):
                    inside = True
                    listed = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if not fields or fields[0] != "-":
                continue
            found += 1
            name, master = fields[1].replace("\\", ""), fields[2]
            if master.startswith(PHYSICAL) or not master.endswith(CELL_SUFFIXES):
                continue
            cells[unit_of(name)] += 1
            if master.endswith("_ASAP7_75t_SL"):
                slvt[unit_of(name)] += 1
    if listed is None:
        raise Refused(f"{path} has no COMPONENTS section")
    if found != listed:
        raise Refused(f"{path}: COMPONENTS lists {listed}, {found} read")
    return cells, slvt


def unit_of_pin(name):
    if "/" not in name:
        return "(port)"
    return unit_of(name.rsplit("/", 1)[0])


def cause_of(end):
    if end["port"]:
        return "port"
    if end["crossing"]:
        return "crossing"
    if end["scan"]:
        return "scan_en"
    if end["gate_enable"]:
        return "clock gate"
    if end["sram_start"]:
        return "SRAM"
    data = end["cell_delay"] + end["net_delay"]
    if (data > 0 and end["net_delay"] > WIRE_SHARE * data) or end["longest_net"] > LONG_NET:
        return "wire"
    return "logic depth"


def typical(members):
    ranked = sorted(members, key=lambda end: end["slack"])
    middle = statistics.median(end["slack"] for end in ranked)
    return min(ranked, key=lambda end: abs(end["slack"] - middle)), middle


def simple_table(headings, rows, right):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(heading), *(len(row[column]) for row in rows)) if rows else len(heading)
              for column, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        cells = [value.rjust(width) if column in right else value.ljust(width)
                 for column, (value, width) in enumerate(zip(values, widths))]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(headings), rule, *(line(row) for row in rows), rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--folder", type=Path, required=True, help="the session's folder (ends.tsv, modes.tsv)")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the layout's DEF, for cell counts")
    parser.add_argument("--out", type=Path, required=True, help="groups as TSV")
    parser.add_argument("--table", type=Path, required=True, help="plain-text tables for a record")
    arguments = parser.parse_args()

    modes = read_modes(arguments.folder / "modes.tsv")
    ends = read_ends(arguments.folder / "ends.tsv")
    cells, slvt = read_cells(arguments.def_file)

    # the table against the session's own counts
    by_mode = defaultdict(list)
    for end in ends:
        if end["mode"] not in modes:
            raise Refused(f"{end['endpoint']} is in mode {end['mode']}, which the session did not time")
        by_mode[end["mode"]].append(end)
    for mode, row in modes.items():
        held = by_mode[mode]
        if row["failing"] and not held:
            raise Refused(f"the session reported {row['failing']} failing endpoints in {mode}, and its table holds none")
        if len(held) != row["failing"]:
            raise Refused(f"the session reported {row['failing']} failing endpoints in {mode}, its table holds {len(held)}")
        names = Counter(end["endpoint"] for end in held)
        twice = [name for name, count in names.items() if count > 1]
        if twice:
            raise Refused(f"{mode}: {len(twice)} endpoints listed more than once, such as {twice[0]}")
        total = sum(end["slack"] for end in held)
        if abs(total - row["tns"]) > 0.01 * max(len(held), 1):
            raise Refused(f"{mode}: the table's slacks add up to {total:.2f} ps, the session's TNS is {row['tns']:.2f} ps")

    groups = defaultdict(list)
    for end in ends:
        groups[(end["mode"], end["end_unit"], cause_of(end))].append(end)
    order = sorted(groups, key=lambda key: (list(modes).index(key[0]), min(end["slack"] for end in groups[key])))

    columns = ["mode", "unit", "cause", "count", "worst_slack", "median_slack", "typical_slack", "typical_start",
               "typical_end", "levels", "cell_delay", "wire_delay", "unit_cells", "unit_slvt"]
    records = []
    for key in order:
        members = groups[key]
        chosen, middle = typical(members)
        mode, unit, cause = key
        records.append({
            "mode": mode, "unit": unit, "cause": cause, "count": len(members),
            "worst_slack": f"{min(end['slack'] for end in members):.1f}", "median_slack": f"{middle:.1f}",
            "typical_slack": f"{chosen['slack']:.1f}", "typical_start": chosen["startpoint"],
            "typical_end": chosen["endpoint"], "levels": chosen["levels"],
            "cell_delay": f"{chosen['cell_delay']:.1f}", "wire_delay": f"{chosen['net_delay']:.1f}",
            "unit_cells": cells.get(unit, 0), "unit_slvt": slvt.get(unit, 0),
        })
    with arguments.out.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, columns, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(records)

    # tables
    totals = [[mode, row["sdc"], row["failing"], f"{row['wns']:.1f}" if row["failing"] else "none",
               f"{row['tns']:.1f}", f"{row['worst_slack']:+.1f}"] for mode, row in modes.items()]
    text = [simple_table(["mode", "constraints", "failing", "WNS (ps)", "TNS (ps)", "worst slack (ps)"], totals,
                         {2, 3, 4, 5})]
    rows = [[record["mode"], record["unit"], record["cause"], record["count"], record["worst_slack"],
             record["median_slack"], f"{record['levels']} / {record['cell_delay']} / {record['wire_delay']}",
             f"{unit_of_pin(record['typical_start'])} to {unit_of_pin(record['typical_end'])}"] for record in records]
    if rows:
        text.append(simple_table(["mode", "unit", "cause", "ends", "worst (ps)", "median (ps)",
                                  "typical: levels / cell / wire (ps)", "typical: from / to"], rows, {3, 4, 5}))
    else:
        text.append("No endpoint fails in any mode.")
    failing = Counter((end["end_unit"], end["mode"]) for end in ends)
    units = sorted(set(cells) | {end["end_unit"] for end in ends}, key=lambda unit: (-cells.get(unit, 0), unit))
    unit_rows = []
    for unit in units:
        count = cells.get(unit, 0)
        share = f"{100.0 * slvt.get(unit, 0) / count:.1f}" if count else "-"
        unit_rows.append([unit, count, slvt.get(unit, 0), share, *(failing[(unit, mode)] for mode in modes)])
    unit_rows.append(["total", sum(cells.values()), sum(slvt.values()),
                      f"{100.0 * sum(slvt.values()) / max(sum(cells.values()), 1):.1f}",
                      *(modes[mode]["failing"] for mode in modes)])
    text.append(simple_table(["unit", "cells", "SLVT", "SLVT (%)", *(f"failing {mode}" for mode in modes)],
                             unit_rows, set(range(1, 4 + len(modes)))))
    notes = [f"Causes in order of precedence: {', '.join(CAUSES)}. Wire means wires over "
             f"{WIRE_SHARE:.0%} of the data path delay or one net over {LONG_NET:.0f} ps."]
    for mode, row in modes.items():
        if abs(row["tns"] - row["tool_tns"]) > 0.01:
            notes.append(f"The timer's own TNS in {mode} is {row['tool_tns']:.1f} ps.")
    arguments.table.write_text("\n\n".join(text + [" ".join(notes)]) + "\n")
    print(arguments.table.read_text(), end="")


if __name__ == "__main__":
    try:
        main()
    except Refused as error:
        print(f"timing groups: refused, {error}", file=sys.stderr)
        sys.exit(1)
