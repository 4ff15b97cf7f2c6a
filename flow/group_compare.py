#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from timing_groups import Refused, cause_of, open_table, read_ends, simple_table  # noqa: E402


# the start table's endpoints, grouped as it groups them, with their slack on
# a later layout
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="ends.tsv of the start table")
    parser.add_argument("--after", required=True, help="slack of the same endpoints on the later layout")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        ends = [end for end in read_ends(Path(args.before)) if end["mode"] == args.mode]
        after = {}
        for number, row in open_table(Path(args.after), ["endpoint", "slack"]):
            if row["slack"] != "missing":
                try:
                    float(row["slack"])
                except ValueError:
                    raise Refused(f"{args.after}:{number}: unparsed slack {row['slack']!r}")
            after[row["endpoint"]] = row["slack"]
    except Refused as refusal:
        sys.exit(f"group compare: {refusal}")
    if not ends:
        sys.exit(f"group compare: {args.before} holds no endpoint of mode {args.mode}")

    groups = defaultdict(lambda: {"before": [], "after": [], "missing": 0})
    for end in ends:
        group = groups[(end["end_unit"], cause_of(end))]
        group["before"].append(end["slack"])
        if end["endpoint"] not in after:
            sys.exit(f"group compare: {end['endpoint']} has no line in {args.after}")
        if after[end["endpoint"]] == "missing":
            group["missing"] += 1
        else:
            group["after"].append(float(after[end["endpoint"]]))

    rows = []
    for (unit, cause), group in sorted(groups.items(), key=lambda item: min(item[1]["before"])):
        worst_after = f"{min(group['after']):+.1f}" if group["after"] else "none"
        rows.append([unit, cause, len(group["before"]), f"{min(group['before']):+.1f}", worst_after,
                     sum(1 for slack in group["after"] if slack < 0), group["missing"]])
    text = simple_table(["unit", "cause", "ends", "worst before (ps)", "worst after (ps)", "failing after",
                         "not found"], rows, right={2, 3, 4, 5, 6})
    Path(args.table).write_text(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
