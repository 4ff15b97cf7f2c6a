#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

CLASSES = ("memories", "flip-flops", "clock tree", "logic", "hold buffers")


def fail(message):
    sys.exit(f"power classes: {message}")


def cell_class(instance, cell):
    if cell.startswith("fake"):
        return "memories"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "flip-flops"
    if cell.startswith("ICG") or re.match(r"(clkbuf|clkload|memory_clock|memory_gate)", instance):
        return "clock tree"
    if instance.startswith("hold"):
        return "hold buffers"
    return "logic"


def read_run(folder):
    report = Path(folder) / "report.json"
    table = Path(folder) / "power" / "instances.tsv"
    if not report.exists() or not table.exists():
        fail(f"{folder} has no report.json or power/instances.tsv")
    figures = json.loads(report.read_text()).get("figures", {})
    for name in ("power_mw", "workload_ns"):
        if name not in figures:
            fail(f"{report} has no figure {name}")
    sums = dict.fromkeys(CLASSES, 0.0)
    counted = 0
    with table.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            sums[cell_class(row["instance"], row["cell"])] += float(row["total_w"]) * 1e3
            counted += 1
    if counted == 0:
        fail(f"{table} is empty")
    fixed = figures["power_mw"] - sum(sums.values())
    return figures, sums, fixed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER")
    parser.add_argument("--windows", help="windows.txt, for the energy per pass")
    parser.add_argument("--pass-cycles", type=int, default=32)
    parser.add_argument("--period-ns", type=float, help="the core clock's period, for the energy per pass")
    args = parser.parse_args()

    results = []
    for item in args.runs:
        name, _, folder = item.partition("=")
        results.append((name, *read_run(folder)))

    print("class\t" + "\t".join(name for name, *_ in results))
    for name in CLASSES:
        print(f"{name} (mW)\t" + "\t".join(f"{sums[name]:.2f}" for _, _, sums, _ in results))
    print("fixed memory figure (mW)\t" + "\t".join(f"{fixed:.2f}" for *_, fixed in results))
    print("total (mW)\t" + "\t".join(f"{figures['power_mw']:.2f}" for _, figures, *_ in results))
    print("window (ns)\t" + "\t".join(f"{figures['workload_ns']:.0f}" for _, figures, *_ in results))
    if args.windows:
        busy = [name for name, *_ in results if name == "busy"]
        if not busy:
            fail("--windows needs a run named busy")
        if args.period_ns is None:
            fail("--windows needs the core clock's period, --period-ns")
        for name, figures, *_ in results:
            if name == "busy":
                energy = figures["power_mw"] * args.pass_cycles * args.period_ns * 1e-3
                print(f"energy per pass at {args.pass_cycles} cycles of {args.period_ns:g} ns (nJ)\t{energy:.3f}")


if __name__ == "__main__":
    main()
